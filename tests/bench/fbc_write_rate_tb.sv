// Sustained write rate testbench

`timescale 1ns/1ps

module fbc_write_rate_tb;

  import fbc_pkg::*;
  import fbc_tb_pkg::*;

  // Match the block's default line count
  // The block is built with its default, since sign-off also runs the bench on netlists that have no parameter.
  localparam int WCB_LINES = 32;

  // Register bits used here
  localparam int FLUSH_BUSY_BIT = 3;
  localparam int MEMORY_READY_BIT = 2;

  // Longest wait for a take before the stream is called stalled, in core cycles
  localparam int STALL_LIMIT = 20000;

  // Required sustained rates in percent
  localparam real WORD_STREAM_REQUIRED_PCT = 81.98;
  localparam real HALF_STREAM_REQUIRED_PCT = 100.0;

  // Clocks
  real core_period = 13.333;
  real mem_period = 10.0;
  real ring_period = 40.0;
  logic clk_core = 0;
  logic clk_mem = 0;
  logic clk_ring = 0;
  int seed = 1;

  // Resets and test mode
  logic rst_core_n = 0;
  logic rst_mem_n = 0;
  logic rst_ring_n = 0;
  logic [7:0] scan_out;

  // Pipeline ports
  logic pipe_wr_valid = 0;
  logic pipe_wr_ready;
  logic [25:0] pipe_wr_addr = '0;
  logic [63:0] pipe_wr_data = '0;
  logic [7:0] pipe_wr_be = '0;
  logic pipe_rd_valid = 0;
  logic pipe_rd_ready;
  logic [25:0] pipe_rd_addr = '0;
  logic pipe_rdata_valid;
  logic [63:0] pipe_rdata;

  // Idle ports
  logic host_wr_ready;
  logic host_rd_valid;
  logic [31:0] host_rd_data;
  logic disp_valid;
  logic [63:0] disp_data;

  // PHY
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
  logic dfi_rddata_valid;
  logic [63:0] dfi_rddata;
  logic dq_drive;
  logic [63:0] dq_data;
  logic memory_initialized;

  // Ring
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  kairouan_fbc dut (
    .clk_core(clk_core),
    .clk_mem(clk_mem),
    .clk_ring(clk_ring),
    .scan_clk(1'b0),
    .rst_core_n(rst_core_n),
    .rst_mem_n(rst_mem_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_domain(1'b0),
    .scan_in(8'h00),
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
    .pipe_rdata_ready(1'b1),
    .pipe_rdata(pipe_rdata),
    .host_wr_valid(1'b0),
    .host_wr_ready(host_wr_ready),
    .host_wr_data(32'h0),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(1'b1),
    .host_rd_data(host_rd_data),
    .disp_valid(disp_valid),
    .disp_ready(1'b1),
    .disp_data(disp_data),
    .disp_frame(1'b0),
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

  fbc_tb_sdram u_sdram (
    .clk(clk_mem),
    .cke(dfi_cke),
    .cs_n(dfi_cs_n),
    .ras_n(dfi_ras_n),
    .cas_n(dfi_cas_n),
    .we_n(dfi_we_n),
    .bank(dfi_bank),
    .address(dfi_address),
    .wrdata_en(dfi_wrdata_en),
    .wrdata(dfi_wrdata),
    .wrdata_mask(dfi_wrdata_mask),
    .rddata_en(dfi_rddata_en),
    .dq_drive(dq_drive),
    .dq_data(dq_data),
    .initialized(memory_initialized)
  );

  fbc_tb_phy u_phy (
    .clk(clk_mem),
    .rst_n(rst_mem_n),
    .rddata_en(dfi_rddata_en),
    .dq_drive(dq_drive),
    .dq_data(dq_data),
    .rddata_valid(dfi_rddata_valid),
    .rddata(dfi_rddata)
  );

  fbc_tb_ring u_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid)
  );

  // Clock generators with a random phase each
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    #(real'(random_range(0, 9999)) / 1000.0);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(real'(random_range(0, 9999)) / 1000.0 + 0.001);
    forever #(mem_period / 2.0) clk_mem = ~clk_mem;
  end

  initial begin
    #(real'(random_range(0, 39999)) / 1000.0 + 0.002);
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // Watchdog
  // Initialization takes about 1 us and the stream about 200 us at the reported rate, so 3 ms covers a
  // stream that runs at a fifteenth of it.
  initial begin
    #1;
    #(3_000_000.0);
    fail("watchdog: write rate test still running after 3000000 ns");
    $display("BENCH FAIL: watchdog after 3000000 ns");
    $fatal(1, "watchdog");
  end

  // Stream settings
  int writes_total = 12000;
  bit halves = 0;
  bit [25:0] start_address = 26'h080_0000;
  int writes_per_word;
  int words_total;
  real min_sustained_pct;
  int first_writes;
  value_t expected[];

  // Stream state, advanced at each core edge
  bit streaming = 0;
  bit stream_done = 0;
  bit stalled = 0;
  int writes_taken = 0;
  longint offered_cycles = 0;
  longint first_offered_cycles = 0;
  int cycles_since_take = 0;

  function automatic word_t stream_word(int index);
    return word_t'(start_address[25:3]) + word_t'(index / writes_per_word);
  endfunction

  function automatic bit [7:0] stream_enables(int index);
    if (!halves) return 8'hFF;
    return (index % 2 == 0) ? 8'h0F : 8'hF0;
  endfunction

  // Offer write number index
  // Invert the bytes that a half leaves disabled, so that an enable taken for the wrong half shows in memory.
  function automatic void offer(int index);
    value_t value;
    bit [7:0] enables;
    value = expected[index / writes_per_word];
    enables = stream_enables(index);
    for (int i = 0; i < 8; i++) begin
      if (!enables[i]) value[8*i +: 8] = ~value[8*i +: 8];
    end
    pipe_wr_addr <= {stream_word(index), 3'b000};
    pipe_wr_data <= value;
    pipe_wr_be <= enables;
  endfunction

  // Count offered cycles and takes from the first offer to the last take
  always @(posedge clk_core) begin
    if (streaming && !stream_done) begin
      offered_cycles++;
      if (pipe_wr_ready === 1'b1) begin
        writes_taken++;
        cycles_since_take = 0;
        if (writes_taken == first_writes) first_offered_cycles = offered_cycles;
        if (writes_taken == writes_total) begin
          pipe_wr_valid <= 1'b0;
          stream_done = 1;
        end else begin
          offer(writes_taken);
        end
      end else begin
        cycles_since_take++;
        if (cycles_since_take >= STALL_LIMIT) stalled = 1;
      end
    end
  end

  // Line WRITE spacing at the PHY port
  // A gap counts only when both WRITEs fall in the stream and go to one bank with no other command
  // between them, so that the row stayed open.
  longint mem_cycle = 0;
  longint last_write_cycle = -1;
  int last_write_bank = -1;
  bit other_command = 0;
  longint gap_sum = 0;
  int gap_count = 0;
  int gap_least = 0;
  int gap_most = 0;
  int gap_histogram[16] = '{default: 0};
  int refresh_count = 0;

  always @(negedge clk_mem) begin
    longint gap;
    mem_cycle++;
    if (dfi_cs_n === 1'b0) begin
      if ({dfi_ras_n, dfi_cas_n, dfi_we_n} === 3'b100) begin
        gap = mem_cycle - last_write_cycle;
        if (streaming && !stream_done && last_write_cycle >= 0 && !other_command && dfi_bank == last_write_bank) begin
          gap_sum += gap;
          if (gap_count == 0 || gap < gap_least) gap_least = int'(gap);
          if (gap_count == 0 || gap > gap_most) gap_most = int'(gap);
          gap_count++;
          gap_histogram[gap < 15 ? gap : 15]++;
        end
        last_write_cycle = mem_cycle;
        last_write_bank = dfi_bank;
        other_command = 0;
      end else if ({dfi_ras_n, dfi_cas_n, dfi_we_n} !== 3'b111) begin
        other_command = 1;

        // Count REFRESH commands during the stream
        if ({dfi_ras_n, dfi_cas_n, dfi_we_n} === 3'b001 && dfi_cke === 1'b1 && streaming && !stream_done) begin
          refresh_count++;
        end
      end
    end
  end

  // Bring the memory up
  task automatic power_up();
    int waited;
    repeat (8) @(posedge clk_ring);
    u_sdram.enabled = 1;
    u_ring.enabled = 1;
    #(ring_period * real'(random_range(0, 999)) / 1000.0);
    rst_ring_n = 1;
    #(core_period * real'(random_range(0, 999)) / 1000.0);
    rst_core_n = 1;
    #(mem_period * real'(random_range(0, 999)) / 1000.0);
    rst_mem_n = 1;
    waited = 0;
    while (!memory_initialized && waited < 50000) begin
      @(negedge clk_mem);
      waited++;
    end
    if (!memory_initialized) fail("the SDRAM was never initialized");
    note($sformatf("memory initialized after %0d memory cycles", u_sdram.cycle));
  endtask

  // Poll a register bit until it reads the level wanted
  task automatic poll_status(bit [7:0] address, int bit_index, bit level, string what);
    bit [31:0] value;
    int count;
    count = 0;
    do begin
      u_ring.read_register(address, value);
      count++;
    end while (value[bit_index] !== level && count < 400);
    if (value[bit_index] !== level) begin
      fail($sformatf("%s: register %h bit %0d never read %b", what, address, bit_index, level));
    end
  endtask

  // Run the stream and wait for its last take or a stall
  task automatic run_stream();
    @(negedge clk_core);
    offer(0);
    pipe_wr_valid <= 1'b1;
    streaming = 1;
    while (!stream_done && !stalled) begin
      @(negedge clk_core);
      if (writes_taken > 0 && writes_taken % 2000 == 0 && cycles_since_take == 0) begin
        note($sformatf("stream: %0d writes taken in %0d cycles", writes_taken, offered_cycles));
      end
    end
  endtask

  // Issue one pipeline read and wait for its response
  task automatic probe_read(word_t word, output value_t data);
    int waited;
    @(negedge clk_core);
    pipe_rd_addr = {word, 3'b000};
    pipe_rd_valid = 1;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (pipe_rd_ready !== 1'b1 && waited < 5000);
    @(negedge clk_core);
    pipe_rd_valid = 0;
    if (waited >= 5000) fail("probe read: not taken within 5000 core cycles");
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (pipe_rdata_valid !== 1'b1 && waited < 20000);
    if (pipe_rdata_valid !== 1'b1) fail("probe read: no response within 20000 core cycles");
    data = pipe_rdata;
  endtask

  // Count the stream's words that the SDRAM model does not yet hold
  function automatic int words_missing(output word_t first);
    int missing;
    missing = 0;
    for (int i = 0; i < words_total; i++) begin
      if (device_peek(stream_word(i * writes_per_word)) !== expected[i]) begin
        if (missing == 0) first = stream_word(i * writes_per_word);
        missing++;
      end
    end
    return missing;
  endfunction

  // Wait until no WRITE has reached the SDRAM for a number of memory cycles
  task automatic wait_writes_quiet(int cycles);
    int writes_seen;
    int quiet;
    writes_seen = u_sdram.count_write;
    quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk_mem);
      if (u_sdram.count_write != writes_seen) begin
        writes_seen = u_sdram.count_write;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  initial begin
    bit [31:0] start_value;
    value_t probe_data;
    word_t probe_word;
    word_t first;
    word_t outside[2];
    int missing;
    real sustained_pct;
    real first_pct;
    real spacing;
    string histogram;

    // Take the stream settings
    void'($value$plusargs("writes=%d", writes_total));
    if ($value$plusargs("start_addr=%h", start_value)) start_address = start_value[25:0];
    halves = $test$plusargs("halves");
    writes_per_word = halves ? 2 : 1;
    words_total = (writes_total + writes_per_word - 1) / writes_per_word;
    first_writes = WCB_LINES * 4;
    if (writes_total < first_writes || writes_total % writes_per_word != 0 || start_address[2:0] != 3'b000) begin
      $display("BENCH FAIL: +writes=%0d and +start_addr=%h must give whole words, at least %0d writes, from an aligned address",
               writes_total, start_address, first_writes);
      $fatal(1, "bad settings");
    end

    // Take the floor on the sustained rate
    // A stream of halves fills a line in eight core cycles, so it must keep the full rate.
    min_sustained_pct = halves ? HALF_STREAM_REQUIRED_PCT : WORD_STREAM_REQUIRED_PCT;
    void'($value$plusargs("min_sustained_pct=%f", min_sustained_pct));

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    note($sformatf("write rate test, seed %0d, core period %0.3f ns, WCB_LINES %0d", seed, core_period, WCB_LINES));
    note($sformatf("stream: %0d %s from byte address %h, one offered every core cycle", writes_total,
                   halves ? "32-bit halves" : "64-bit writes", start_address));
    note($sformatf("stream: sustained rate must reach %0.2f%%", min_sustained_pct));
    power_up();
    poll_status(REG_STATUS, MEMORY_READY_BIT, 1'b1, "power-up");

    // Draw the data of every word once the clocks have taken their phases
    expected = new[words_total];
    foreach (expected[i]) expected[i] = random64();

    // Offer the stream with nothing else running
    run_stream();
    if (stalled) begin
      $display("BENCH FAIL: stream stalled for %0d core cycles after %0d of %0d writes", STALL_LIMIT, writes_taken,
               writes_total);
      $fatal(1, "stalled");
    end
    if (writes_taken == 0) begin
      $display("BENCH FAIL: no write taken");
      $fatal(1, "no write taken");
    end
    note($sformatf("stream: %0d writes taken in %0d offered cycles", writes_taken, offered_cycles));
    note($sformatf("stream: %0d REFRESH commands reached the SDRAM during the stream", refresh_count));

    // Flush, then the probe read that the ordering rules give
    // Sync the ring after the flush, since the node takes the frame before the core domain has taken the write.
    u_ring.write_register(REG_CONTROL, 32'h1);
    u_ring.sync();
    probe_word = stream_word(writes_total - 1) + word_t'(4096);
    probe_read(probe_word, probe_data);
    if (probe_data !== device_peek(probe_word)) begin
      fail($sformatf("probe read of word %h returned %h, the SDRAM holds %h", probe_word, probe_data,
                     device_peek(probe_word)));
    end
    missing = words_missing(first);
    note($sformatf("probe read returned with %0d of %0d words not yet in the SDRAM", missing, words_total));

    // Wait for the flush and the pipeline queue to drain
    // flush_busy at 0 means every line is in the pipeline queue, whose 8 entries take at most about 20 memory
    // cycles each with a row change and a refresh in front, so 300 cycles without a WRITE leave it empty.
    poll_status(REG_STATUS, FLUSH_BUSY_BIT, 1'b0, "flush");
    wait_writes_quiet(300);

    // Compare every word of the stream, and its two neighbours, with the SDRAM model
    missing = words_missing(first);
    if (missing != 0) begin
      fail($sformatf("%0d of %0d words differ in the SDRAM, the first is word %h with %h", missing, words_total,
                     first, device_peek(first)));
    end else begin
      note($sformatf("all %0d words hold their data in the SDRAM", words_total));
    end
    outside = '{stream_word(0) - word_t'(1), stream_word(writes_total - 1) + word_t'(1)};
    foreach (outside[k]) begin
      if (device_peek(outside[k]) !== pattern(outside[k])) begin
        fail($sformatf("word %h outside the stream was written with %h", outside[k], device_peek(outside[k])));
      end
    end

    // Report the figures
    u_sdram.final_checks();
    note($sformatf("SDRAM: %0d ACT, %0d WRITE, %0d PRE, %0d REF", u_sdram.count_act, u_sdram.count_write,
                   u_sdram.count_precharge, u_sdram.count_refresh));
    sustained_pct = 100.0 * real'(writes_taken) / real'(offered_cycles);
    first_pct = 100.0 * real'(first_writes) / real'(first_offered_cycles);
    histogram = "";
    for (int g = 0; g < 16; g++) begin
      if (gap_histogram[g] != 0) histogram = {histogram, $sformatf(" %0d:%0d", g, gap_histogram[g])};
    end
    $display("WRITE RATE: sustained %0.2f%% of %0d writes, %0d cycles offered", sustained_pct, writes_taken,
             offered_cycles);
    $display("WRITE RATE: first %0.2f%% of %0d writes, %0d cycles offered", first_pct, first_writes,
             first_offered_cycles);
    if (gap_count == 0) begin
      fail("no two line WRITEs on an open row during the stream");
    end else begin
      spacing = real'(gap_sum) / real'(gap_count);
      $display("WRITE SPACING: %0.2f memory cycles between line WRITEs on an open row, %0d gaps from %0d to %0d",
               spacing, gap_count, gap_least, gap_most);
      note($sformatf("WRITE gaps by length:%s", histogram));
      note($sformatf("WRITE gaps of 8 memory cycles: %0d of %0d", gap_histogram[8], gap_count));
      $display("FIGURE write_rate_spacing_cycles %0.2f", spacing);
    end
    $display("FIGURE write_rate_sustained_pct %0.2f", sustained_pct);
    $display("FIGURE write_rate_first_pct %0.2f", first_pct);

    // Hold the sustained rate to its floor
    // Compare in hundredths, as printed, so that a rate that prints as the floor passes.
    if ($rtoi(sustained_pct * 100.0 + 0.5) < $rtoi(min_sustained_pct * 100.0 + 0.5)) begin
      fail($sformatf("sustained write rate %0.2f%% is below the required %0.2f%%", sustained_pct, min_sustained_pct));
    end else begin
      note($sformatf("sustained write rate %0.2f%% reaches the required %0.2f%%", sustained_pct, min_sustained_pct));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
