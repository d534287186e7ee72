// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime CORE_PERIOD = 13.333;
  localparam realtime MEM_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime SCAN_PERIOD = 50.0;
  localparam int CHAINS = 8;
  localparam int PREAMBLE_PULSES = 8;
  localparam int MARGIN = 64;
  localparam int PROGRESS_CYCLES = 250;

  // Functional clocks
  // They run throughout, because each controller sees scan_mode on its
  // functional clock before it opens the scan gate.
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #(CORE_PERIOD * 0.31);
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  initial begin
    #(MEM_PERIOD * 0.57);
    forever #(MEM_PERIOD / 2.0) clk_mem = !clk_mem;
  end

  initial begin
    #(RING_PERIOD * 0.13);
    forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
  end

  // Resets and test controls
  logic rst_core_n;
  logic rst_mem_n;
  logic rst_ring_n;
  logic scan_mode;
  logic scan_en;
  logic scan_domain;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Client and PHY ports
  logic pipe_wr_valid = 1'b0;
  logic pipe_wr_ready;
  logic [25:0] pipe_wr_addr = '0;
  logic [63:0] pipe_wr_data = '0;
  logic [7:0] pipe_wr_be = '0;
  logic pipe_rd_valid = 1'b0;
  logic pipe_rd_ready;
  logic [25:0] pipe_rd_addr = '0;
  logic pipe_rdata_valid;
  logic pipe_rdata_ready = 1'b1;
  logic [63:0] pipe_rdata;
  logic host_wr_valid = 1'b0;
  logic host_wr_ready;
  logic [31:0] host_wr_data = '0;
  logic host_rd_valid;
  logic host_rd_ready = 1'b1;
  logic [31:0] host_rd_data;
  logic disp_valid;
  logic disp_ready = 1'b1;
  logic [63:0] disp_data;
  logic disp_frame = 1'b0;
  logic dfi_cke;
  logic dfi_cs_n;
  logic dfi_ras_n;
  logic dfi_cas_n;
  logic dfi_we_n;
  logic [1:0] dfi_bank;
  logic [12:0] dfi_address;
  logic dfi_wrdata_en;
  logic [63:0] dfi_wrdata;
  logic [7:0] dfi_wrdata_mask;
  logic dfi_rddata_en;
  logic dfi_rddata_valid = 1'b0;
  logic [63:0] dfi_rddata = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  kairouan_fbc u_dut (
    .clk_core(clk_core),
    .clk_mem(clk_mem),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_mem_n(rst_mem_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_domain(scan_domain),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pipe_wr_valid(pipe_wr_valid),
    .pipe_wr_ready(pipe_wr_ready),
    .pipe_wr_addr(pipe_wr_addr),
    .pipe_wr_data(pipe_wr_data),
    .pipe_wr_be(pipe_wr_be),
    .pipe_rd_valid(pipe_rd_valid),
    .pipe_rd_ready(pipe_rd_ready),
    .pipe_rd_addr(pipe_rd_addr),
    .pipe_rdata_valid(pipe_rdata_valid),
    .pipe_rdata_ready(pipe_rdata_ready),
    .pipe_rdata(pipe_rdata),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_data(host_wr_data),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_frame(disp_frame),
    .dfi_cke(dfi_cke),
    .dfi_cs_n(dfi_cs_n),
    .dfi_ras_n(dfi_ras_n),
    .dfi_cas_n(dfi_cas_n),
    .dfi_we_n(dfi_we_n),
    .dfi_bank(dfi_bank),
    .dfi_address(dfi_address),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_rddata(dfi_rddata),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // Chain lengths from the layout
  int chain_length [CHAINS];
  int longest;
  int flops;

  task automatic read_lengths();
    string name;
    longest = 0;
    flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      name = $sformatf("chain_length_%0d=%%d", i);
      if (!$value$plusargs(name, chain_length[i]) || chain_length[i] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d (+chain_length_%0d=N)", i, i);
        $fatal(1, "missing chain length");
      end
      flops += chain_length[i];
      if (chain_length[i] > longest) begin
        longest = chain_length[i];
      end
    end
    $display("scan_shift: %0d chains, %0d flops, longest %0d", CHAINS, flops, longest);
  endtask

  // Give one scan_clk pulse
  // Inputs change and outputs are sampled while scan_clk is low, a quarter
  // period before the rising edge.
  task automatic pulse();
    #(SCAN_PERIOD / 4.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 4.0);
  endtask

  // Shift history of each chain
  bit sent [CHAINS][];
  logic seen [CHAINS][];

  // Find the input and delay that a chain's output repeats
  function automatic bit find_source(int chain, int cycles, output int source, output int delay);
    bit match;
    for (source = 0; source < CHAINS; source++) begin
      for (delay = 0; delay + MARGIN <= cycles; delay++) begin
        match = 1'b1;
        for (int t = delay; t <= cycles && match; t++) begin
          if (seen[chain][t] !== logic'(sent[source][t - delay])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Compare each output with its input, delayed by the chain length
  int failed_chains = 0;

  task automatic judge(int cycles);
    int mismatches;
    int unknowns;
    int first_bad;
    int source;
    int delay;
    for (int i = 0; i < CHAINS; i++) begin
      mismatches = 0;
      unknowns = 0;
      first_bad = -1;
      for (int t = chain_length[i]; t <= cycles; t++) begin
        if ($isunknown(seen[i][t])) begin
          unknowns++;
        end
        if (seen[i][t] !== logic'(sent[i][t - chain_length[i]])) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = t;
          end
        end
      end
      if (mismatches == 0) begin
        $display("scan_shift: chain %0d length %0d, %0d bits checked, pass", i, chain_length[i],
                 cycles - chain_length[i] + 1);
        continue;
      end
      failed_chains++;
      $display("scan_shift: chain %0d length %0d, %0d of %0d bits wrong (%0d unknown), first at shift %0d, fail",
               i, chain_length[i], mismatches, cycles - chain_length[i] + 1, unknowns, first_bad);
      if (find_source(i, cycles, source, delay)) begin
        $display("scan_shift: scan_out[%0d] repeats scan_in[%0d] after %0d shifts", i, source, delay);
      end else begin
        $display("scan_shift: scan_out[%0d] repeats no scan input at any delay", i);
      end
    end
  endtask

  // Run the shift test
  initial begin
    int cycles;
    $timeformat(-9, 1, " ns", 0);
    read_lengths();
    cycles = longest + MARGIN;
    for (int i = 0; i < CHAINS; i++) begin
      sent[i] = new[cycles + 1];
      seen[i] = new[cycles + 1];
    end

    // Power up in functional mode with the resets asserted
    // Controls step from unknown to their values after 1 ns, so that the
    // asynchronous clears see an edge.
    rst_core_n = 1'bx;
    rst_mem_n = 1'bx;
    rst_ring_n = 1'bx;
    scan_mode = 1'bx;
    scan_en = 1'bx;
    scan_domain = 1'bx;
    scan_in = '0;
    #1;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_domain = 1'b0;
    #(4 * RING_PERIOD);

    // Enter shift mode with scan_clk low
    // The raw reset pins are released as well. The reset synchronizers' own
    // flops sit on the chains and clear asynchronously from these pins.
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ring_n = 1'b1;
    #(4 * RING_PERIOD);
    $display("scan_shift: %t scan_mode and scan_en set, resets released, functional clocks running", $realtime);

    // Let the controllers open their scan gates
    repeat (PREAMBLE_PULSES) begin
      pulse();
    end
    $display("scan_shift: %t %0d preamble pulses given", $realtime, PREAMBLE_PULSES);

    // Shift a random pattern into every chain
    for (int t = 0; t <= cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][t] = scan_out[i];
      end
      if (t == cycles) begin
        break;
      end
      for (int i = 0; i < CHAINS; i++) begin
        sent[i][t] = 1'($urandom_range(1));
        scan_in[i] = sent[i][t];
      end
      pulse();
      if ((t + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan_shift: %t %0d of %0d shifts", $realtime, t + 1, cycles);
      end
    end
    $display("scan_shift: %t %0d shifts done", $realtime, cycles);

    judge(cycles);
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flops);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
