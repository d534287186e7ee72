// Idle activity bench

`timescale 1ns / 1ps

module idle_power_tb;

  localparam realtime CORE_PERIOD = 13.333;
  localparam realtime MEM_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam int POWER_UP_RING_CYCLES = 25;
  localparam int SETTLE_MEM_CYCLES = 64;
  localparam int TIMEOUT_MEM_CYCLES = 20000;
  localparam int LEAST_REFRESHES = 4;
  localparam int LEAST_WINDOW_NS = 60000;
  localparam int PROGRESS_REFRESHES = 2;

  // Clocks
  // The three functional clocks start at unrelated phases, as they do on the chip. scan_clk stays low.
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
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_domain = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Client and PHY ports, all held still
  logic pipe_wr_valid = 1'b0;
  logic pipe_wr_ready;
  logic [25:0] pipe_wr_addr = '0;
  logic [63:0] pipe_wr_data = '0;
  logic [7:0] pipe_wr_be = '0;
  logic pipe_rd_valid = 1'b0;
  logic pipe_rd_ready;
  logic [25:0] pipe_rd_addr = '0;
  logic pipe_rdata_valid;
  logic pipe_rdata_ready = 1'b0;
  logic [63:0] pipe_rdata;
  logic host_wr_valid = 1'b0;
  logic host_wr_ready;
  logic [31:0] host_wr_data = '0;
  logic host_rd_valid;
  logic host_rd_ready = 1'b0;
  logic [31:0] host_rd_data;
  logic disp_valid;
  logic disp_ready = 1'b0;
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

  // Decode and count the memory commands in the middle of each memory cycle
  // The bench paces itself by the event that follows each decode.
  typedef enum {
    COMMAND_NONE, COMMAND_ACTIVATE, COMMAND_READ, COMMAND_WRITE, COMMAND_PRECHARGE, COMMAND_REFRESH, COMMAND_MODE,
    COMMAND_UNKNOWN
  } command_t;

  command_t command;
  longint unsigned mem_cycle = 0;
  event decoded;
  bit in_window = 1'b0;
  int window_refreshes = 0;
  int window_precharges = 0;
  int window_others = 0;
  int window_port_valids = 0;

  always @(negedge clk_mem) begin
    mem_cycle++;
    if ($isunknown({dfi_cke, dfi_cs_n})) begin
      command = COMMAND_UNKNOWN;
    end else if (dfi_cs_n) begin
      command = COMMAND_NONE;
    end else begin
      case ({dfi_ras_n, dfi_cas_n, dfi_we_n})
        3'b111: command = COMMAND_NONE;
        3'b011: command = COMMAND_ACTIVATE;
        3'b101: command = COMMAND_READ;
        3'b100: command = COMMAND_WRITE;
        3'b010: command = COMMAND_PRECHARGE;
        3'b001: command = COMMAND_REFRESH;
        3'b000: command = COMMAND_MODE;
        default: command = COMMAND_UNKNOWN;
      endcase
    end
    if (in_window) begin
      case (command)
        COMMAND_NONE: ;
        COMMAND_REFRESH: window_refreshes++;
        COMMAND_PRECHARGE: window_precharges++;
        default: begin
          window_others++;
          if (window_others <= 4) begin
            $display("idle_power: %t command %s in the idle window", $realtime, command.name());
          end
        end
      endcase
    end
    -> decoded;
  end

  always @(negedge clk_core) begin
    if (in_window && (pipe_rdata_valid !== 1'b0 || host_rd_valid !== 1'b0 || disp_valid !== 1'b0)) begin
      window_port_valids++;
    end
  end

  // Fail the run with its reason
  task automatic fail(string reason);
    $display("IDLE POWER BENCH FAIL: %s", reason);
    $fatal(1, "idle bench failed");
  endtask

  // Wait for the next command of a kind and give its memory cycle
  task automatic wait_command(command_t kind, string what, output longint unsigned cycle);
    int waited;
    waited = 0;
    do begin
      @(decoded);
      waited++;
      if (waited > TIMEOUT_MEM_CYCLES) begin
        fail($sformatf("no %s within %0d memory cycles", what, TIMEOUT_MEM_CYCLES));
      end
    end while (command != kind);
    cycle = mem_cycle;
  endtask

  // Run the idle bench
  string vcd_file;
  longint unsigned mode_cycle;
  longint unsigned first_refresh;
  longint unsigned second_refresh;
  longint unsigned interval;
  longint unsigned window_cycles;
  int refreshes_expected;
  realtime window_start;
  int waited;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      fail("no activity file named (+vcd=FILE)");
    end

    // Power up with all three resets asserted
    // The resets fall within the first nanosecond, so every asynchronously reset flop sees an edge.
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ring_n = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("idle_power: %t power-up, resets asserted, test controls and every input 0", $realtime);

    // Release the resets together
    repeat (POWER_UP_RING_CYCLES) @(posedge clk_ring);
    #(RING_PERIOD * 0.3);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("idle_power: %t resets released", $realtime);

    // Wait for the mode register set that ends initialization, then for the ports to open
    wait_command(COMMAND_MODE, "mode register set", mode_cycle);
    $display("idle_power: %t initialization done, mode register set in memory cycle %0d", $realtime, mode_cycle);
    waited = 0;
    while (pipe_wr_ready !== 1'b1 || pipe_rd_ready !== 1'b1) begin
      @(decoded);
      waited++;
      if (waited > TIMEOUT_MEM_CYCLES) begin
        fail("the pipeline ports did not open");
      end
    end
    repeat (SETTLE_MEM_CYCLES) @(decoded);
    $display("idle_power: %t pipeline ports open, display disabled since reset, no traffic from here on",
             $realtime);

    // Measure the refresh interval between two periodic refreshes
    wait_command(COMMAND_REFRESH, "periodic refresh", first_refresh);
    wait_command(COMMAND_REFRESH, "second periodic refresh", second_refresh);
    interval = second_refresh - first_refresh;
    $display("idle_power: %t periodic refreshes %0d memory cycles apart", $realtime, interval);

    // Size the window as whole refresh intervals
    // The window starts just after a refresh and ends on one, so it holds exactly that many refreshes and
    // every counter is seen over whole periods of the refresh timer.
    refreshes_expected = LEAST_REFRESHES;
    while (real'(refreshes_expected * interval) * MEM_PERIOD < real'(LEAST_WINDOW_NS)) begin
      refreshes_expected++;
    end
    window_cycles = refreshes_expected * interval;

    // Dump the activity of the idle window
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, u_dut);
    in_window = 1'b1;
    $display("idle_power: %t idle window starts, %0d memory cycles (%0.1f us, %0d refresh intervals), dump %s",
             $realtime, window_cycles, real'(window_cycles) * MEM_PERIOD / 1000.0, refreshes_expected, vcd_file);
    for (longint unsigned cycle = 1; cycle <= window_cycles; cycle++) begin
      @(decoded);
      if (cycle % (PROGRESS_REFRESHES * interval) == 0) begin
        $display("idle_power: %t %0d of %0d memory cycles, %0d refreshes", $realtime, cycle, window_cycles,
                 window_refreshes);
      end
    end
    in_window = 1'b0;
    $dumpflush;
    $display("idle_power: %t idle window ends after %0.1f ns", $realtime, $realtime - window_start);

    // Give the verdict
    $display("idle_power: window %0.1f ns to %0.1f ns, %0d refreshes, %0d precharges, %0d others, %0d read offers",
             window_start, $realtime, window_refreshes, window_precharges, window_others, window_port_valids);
    if (window_refreshes != refreshes_expected) begin
      fail($sformatf("%0d refreshes in the window, expected %0d", window_refreshes, refreshes_expected));
    end
    if (window_others != 0) begin
      fail($sformatf("%0d commands other than refresh and precharge in the window", window_others));
    end
    if (window_port_valids != 0) begin
      fail($sformatf("a read port offered data in %0d core cycles of the window", window_port_valids));
    end
    $display("IDLE POWER BENCH PASS: window %0.1f ns to %0.1f ns, %0d refreshes %0d memory cycles apart",
             window_start, $realtime, window_refreshes, interval);
    $finish;
  end

endmodule
