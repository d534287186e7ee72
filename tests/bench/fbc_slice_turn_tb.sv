// Slice turns beside a busy display

`timescale 1ns/1ps

module fbc_slice_turn_tb;

  import fbc_pkg::*;
  import fbc_tb_pkg::*;

  // Slice counts other than the display's stay at their reset values
  localparam int SLICE_PIPE = DEFAULT_SLICE_PIPE;
  localparam int SLICE_HOST = DEFAULT_SLICE_HOST;

  // A slice may run 20 cycles past its count to reach a burst boundary, and up to nine refreshes may come back
  // to back, T_RP + 9 x T_RFC = 65 cycles.
  localparam int BOUNDARY_OVERRUN = 20;
  localparam int REFRESH_RUN = DEFAULT_T_RP + 9 * DEFAULT_T_RFC;

  // Traffic of one case
  localparam int PIPE_READS = 24;
  localparam int READS_OUTSTANDING = 8;
  localparam int PIPE_WRITE_LINES = 4;
  localparam int HOST_WORDS = 32;

  // STATUS bits
  localparam int FLUSH_BUSY_BIT = 3;
  localparam int HOST_BUSY_BIT = 4;

  // Clocks
  real core_period = 13.333;
  real mem_period = 10.0;
  real ring_period = 40.0;
  logic clk_core = 0;
  logic clk_mem = 0;
  logic clk_ring = 0;
  real nominal_core_period = 13.333;
  int seed = 1;

  // Resets
  logic rst_core_n = 0;
  logic rst_mem_n = 0;
  logic rst_ring_n = 0;
  logic [7:0] scan_out;

  // Pipeline
  logic pipe_wr_valid;
  logic pipe_wr_ready;
  logic [25:0] pipe_wr_addr;
  logic [63:0] pipe_wr_data;
  logic [7:0] pipe_wr_be;
  logic pipe_rd_valid;
  logic pipe_rd_ready;
  logic [25:0] pipe_rd_addr;
  logic pipe_rdata_valid;
  logic pipe_rdata_ready;
  logic [63:0] pipe_rdata;

  // Host
  logic host_wr_valid;
  logic host_wr_ready;
  logic [31:0] host_wr_data;
  logic host_rd_valid;
  logic host_rd_ready;
  logic [31:0] host_rd_data;

  // Display
  logic disp_valid;
  logic disp_ready;
  logic [63:0] disp_data;
  logic disp_frame;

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

  fbc_tb_pipe u_pipe (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .wr_valid(pipe_wr_valid),
    .wr_ready(pipe_wr_ready),
    .wr_addr(pipe_wr_addr),
    .wr_data(pipe_wr_data),
    .wr_be(pipe_wr_be),
    .rd_valid(pipe_rd_valid),
    .rd_ready(pipe_rd_ready),
    .rd_addr(pipe_rd_addr),
    .rdata_valid(pipe_rdata_valid),
    .rdata_ready(pipe_rdata_ready),
    .rdata(pipe_rdata)
  );

  fbc_tb_host u_host (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .wr_valid(host_wr_valid),
    .wr_ready(host_wr_ready),
    .wr_data(host_wr_data),
    .rd_valid(host_rd_valid),
    .rd_ready(host_rd_ready),
    .rd_data(host_rd_data)
  );

  fbc_tb_display u_display (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .valid(disp_valid),
    .ready(disp_ready),
    .data(disp_data),
    .frame(disp_frame)
  );

  // Clock generators with a random phase each
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    nominal_core_period = core_period;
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
  initial begin
    #1;
    #(4_000_000.0);
    fail("watchdog: slice turn test still running after 4000000 ns");
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // Cases that failed, for the verdict line
  string failed_cases[$];
  string first_failure = "";

  function automatic void check_fail(string message);
    if (first_failure == "") first_failure = message;
    fail(message);
  endfunction

  // Column commands at the PHY port, split into display bursts and the others
  word_t display_base = '0;
  int display_width = 0;
  int display_pitch = 0;
  int display_height = 0;
  longint last_other_burst = 0;
  int display_bursts = 0;
  int other_bursts = 0;
  int display_bursts_since_other = 0;
  longint widest_other_gap = 0;

  always @(negedge clk_mem) begin
    word_t word;
    if (u_sdram.enabled && dfi_cke === 1'b1 && dfi_cs_n === 1'b0 && dfi_ras_n === 1'b1 && dfi_cas_n === 1'b0) begin
      word = sdram_word(u_sdram.open_row[dfi_bank], dfi_bank, {dfi_address[8:2], 2'b00});
      if (in_rectangle(word, display_base, display_width, display_pitch, display_height)) begin
        display_bursts++;
        display_bursts_since_other++;
      end else begin
        other_bursts++;
        if (u_pipe.outstanding() != 0 && u_sdram.cycle - last_other_burst > widest_other_gap) begin
          widest_other_gap = u_sdram.cycle - last_other_burst;
        end
        last_other_burst = u_sdram.cycle;
        display_bursts_since_other = 0;
      end
    end
  end

  // Register access
  task automatic write_register(bit [7:0] address, bit [31:0] value);
    u_ring.write_register(address, value);
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] value);
    u_ring.read_register(address, value);
  endtask

  // Reset every domain, set the clock periods and bring the memory up again
  task automatic reset_all(real core_ns, real mem_ns);
    int waited;
    u_display.stop();
    u_pipe.discard_requests();
    #(mem_period * real'(random_range(0, 999)) / 1000.0);
    rst_mem_n = 0;
    #(core_period * real'(random_range(0, 999)) / 1000.0);
    rst_core_n = 0;
    #(ring_period * real'(random_range(0, 999)) / 1000.0);
    rst_ring_n = 0;
    repeat (4) @(negedge clk_ring);
    u_pipe.forget_reads();
    u_pipe.write_offered = 0;
    u_pipe.read_offered = 0;
    void'(reference::drop_pending());
    u_host.expect_read('0, 0);
    core_period = core_ns;
    mem_period = mem_ns;
    repeat (8) @(negedge clk_ring);
    #(ring_period * real'(random_range(0, 999)) / 1000.0);
    rst_ring_n = 1;
    #(core_period * real'(random_range(0, 999)) / 1000.0);
    rst_core_n = 1;
    #(mem_period * real'(random_range(0, 999)) / 1000.0);
    rst_mem_n = 1;
    waited = 0;
    while ((!memory_initialized || pipe_wr_ready !== 1'b1) && waited < 50000) begin
      @(negedge clk_mem);
      waited++;
    end
    if (!memory_initialized || pipe_wr_ready !== 1'b1) check_fail("reset: the ports never opened");
  endtask

  // One case
  typedef struct {
    string name;
    real core_ns;
    real mem_ns;
    int width;
    int pitch;
    int height;
    int slice_display;
  } case_t;

  // Progress of the running case
  bit traffic_done = 0;
  bit deadline_passed = 0;
  int reads_issued = 0;
  int reads_target = 0;
  int responses_base = 0;
  int writes_base = 0;
  bit flush_sent = 0;
  bit flush_seen_done = 0;
  bit host_seen_done = 0;
  bit [31:0] last_status = '0;

  function automatic int reads_answered();
    return u_pipe.responses - responses_base;
  endfunction

  function automatic bit all_done();
    return reads_issued == reads_target && reads_answered() == reads_target && u_pipe.idle() &&
           u_pipe.outstanding() == 0 && u_host.read_done() && flush_seen_done && host_seen_done;
  endfunction

  // Keep up to eight pipeline reads outstanding, a quarter of them to the written lines
  task automatic feed_reads(word_t read_area, word_t write_area);
    word_t word;
    while (reads_issued < PIPE_READS && !deadline_passed) begin
      @(negedge clk_core);
      if (u_pipe.outstanding() + u_pipe.read_queue.size() + int'(u_pipe.read_offered) < READS_OUTSTANDING) begin
        if (random_range(0, 3) == 0) begin
          word = write_area + word_t'(random_range(0, 4 * PIPE_WRITE_LINES - 1));
        end else begin
          word = read_area + word_t'(random_range(0, 511));
        end
        u_pipe.queue_read({word, 3'b000}, 0);
        reads_issued++;
      end
    end
  endtask

  // Start the host read, flush once the writes are taken, read once after the flush, and poll STATUS
  task automatic ring_traffic(word_t host_area, word_t write_area);
    bit [31:0] value;
    write_register(REG_HOST_ADDR, {host_area, 3'b000});
    write_register(REG_HOST_LENGTH, HOST_WORDS);
    u_host.expect_read({host_area, 3'b000}, HOST_WORDS);
    write_register(REG_HOST_CONTROL, 32'h3);
    while (u_pipe.writes_accepted - writes_base < 4 * PIPE_WRITE_LINES && !deadline_passed) @(negedge clk_core);
    if (deadline_passed) return;
    write_register(REG_CONTROL, 32'h1);
    u_ring.sync();
    flush_sent = 1;

    // Read a written word after the flush, so that its answer shows every write in memory
    while (reads_issued < PIPE_READS && !deadline_passed) @(negedge clk_core);
    u_pipe.queue_read({write_area, 3'b000}, 0);
    reads_issued++;
    while (!(flush_seen_done && host_seen_done) && !deadline_passed) begin
      read_register(REG_STATUS, value);
      last_status = value;
      flush_seen_done = !value[FLUSH_BUSY_BIT];
      host_seen_done = !value[HOST_BUSY_BIT] && u_host.read_done();
    end
  endtask

  // Run one case from a reset of every domain
  task automatic run_case(int index, case_t spec);
    longint start;
    longint deadline;
    int round;
    int bursts;
    int errors_before;
    longint display_words;
    word_t read_area;
    word_t write_area;
    word_t host_area;

    errors_before = errors;
    reset_all(spec.core_ns, spec.mem_ns);
    note($sformatf("case %s: core %0.3f ns, memory %0.3f ns, display %0d words by %0d lines at pitch %0d, SLICE_DISP %0d",
                   spec.name, spec.core_ns, spec.mem_ns, spec.width, spec.height, spec.pitch, spec.slice_display));

    // Take each case's areas from rows of their own
    display_base = sdram_word(12'h010 + 12'(index), 2'd0, 9'd0);
    read_area = sdram_word(12'h020 + 12'(index), 2'd1, 9'd0);
    write_area = sdram_word(12'h030 + 12'(index), 2'd2, 9'd0);
    host_area = sdram_word(12'h040 + 12'(index), 2'd3, 9'd0);
    display_width = spec.width;
    display_pitch = spec.pitch;
    display_height = spec.height;

    // Start the display with ready high in every cycle
    write_register(REG_SLICE_DISP, spec.slice_display);
    write_register(REG_DISP_BASE, display_base);
    write_register(REG_DISP_WIDTH, spec.width);
    write_register(REG_DISP_PITCH, spec.pitch);
    write_register(REG_DISP_HEIGHT, spec.height);
    u_display.ready_percent = 100;
    u_display.start(display_base, spec.width, spec.pitch, spec.height);
    write_register(REG_DISP_CONTROL, 32'h1);
    display_words = u_display.words;
    repeat (2000) begin
      if (u_display.words - display_words >= 64) break;
      @(negedge clk_core);
    end
    if (u_display.words - display_words < 64) check_fail($sformatf("case %s: the display never streamed", spec.name));

    // Bound the case
    // Every slice whose queue has a request comes once a round, and a round lasts at most the three counts, a
    // burst's overrun of each and a run of refreshes. A slice issues at least one burst unless its head waits
    // for return space, which comes back at the drain rate. Counting one burst a round for the pipeline and the
    // host together, the case's bursts are done within as many rounds, and two more cover the crossings and the
    // STATUS poll.
    round = SLICE_PIPE + SLICE_HOST + spec.slice_display + 3 * BOUNDARY_OVERRUN + REFRESH_RUN;
    bursts = PIPE_READS + 1 + PIPE_WRITE_LINES + HOST_WORDS / 8;
    start = u_sdram.cycle;
    deadline = start + longint'(bursts + 2) * round;
    widest_other_gap = 0;
    last_other_burst = start;
    note($sformatf("case %s: %0d bursts of pipeline and host traffic, a round of at most %0d memory cycles, bound %0d memory cycles",
                   spec.name, bursts, round, deadline - start));

    // Run the traffic
    traffic_done = 0;
    deadline_passed = 0;
    reads_issued = 0;
    reads_target = PIPE_READS + 1;
    responses_base = u_pipe.responses;
    writes_base = u_pipe.writes_accepted;
    flush_sent = 0;
    flush_seen_done = 0;
    host_seen_done = 0;
    for (int line = 0; line < PIPE_WRITE_LINES; line++) begin
      for (int beat = 0; beat < 4; beat++) begin
        u_pipe.queue_write({write_area + word_t'(4 * line + beat), 3'b000}, random64(), 8'hFF);
      end
    end
    fork
      feed_reads(read_area, write_area);
      ring_traffic(host_area, write_area);
      begin
        while (!all_done() && u_sdram.cycle < deadline) @(negedge clk_mem);
        traffic_done = all_done();
        deadline_passed = 1;
      end
    join

    // Judge progress against the bound
    if (!traffic_done) begin
      check_fail($sformatf("case %s: after %0d memory cycles %0d of %0d pipeline reads answered (%0d outstanding), %0d of %0d writes taken, flush %0s, host read %0d of %0d words, no pipeline or host burst for %0d cycles while %0d display bursts went on",
                           spec.name, u_sdram.cycle - start, reads_answered(), reads_target, u_pipe.outstanding(),
                           u_pipe.writes_accepted - writes_base, 4 * PIPE_WRITE_LINES,
                           !flush_sent ? "not sent" : flush_seen_done ? "done" : "busy",
                           u_host.read_index, HOST_WORDS, u_sdram.cycle - last_other_burst,
                           display_bursts_since_other));
    end else begin
      note($sformatf("case %s: done in %0d memory cycles, %0d display words meanwhile, widest gap between pipeline or host bursts %0d",
                     spec.name, u_sdram.cycle - start, u_display.words - display_words, widest_other_gap));

      // Check the written lines in memory
      for (int k = 0; k < 4 * PIPE_WRITE_LINES; k++) begin
        void'(reference::check_word(write_area + word_t'(k), $sformatf("case %s: pipeline write", spec.name)));
      end
    end
    if (errors != errors_before) failed_cases.push_back(spec.name);
  endtask

  initial begin
    case_t cases[$];
    repeat (8) @(posedge clk_ring);
    u_sdram.enabled = 1;
    u_ring.enabled = 1;
    u_pipe.enabled = 1;
    u_host.enabled = 1;
    u_display.enabled = 1;
    reference::tracking = 1;
    note($sformatf("slice turn test, seed %0d, nominal core period %0.3f ns", seed, nominal_core_period));

    // Cases, the reported frame first at both clock pairs
    cases.push_back('{"A", nominal_core_period, 10.0, 4, 16, 2, 168});
    cases.push_back('{"B", 37.0, 13.0, 4, 16, 2, 168});
    cases.push_back('{"C", nominal_core_period, 10.0, 8, 8, 3, DEFAULT_SLICE_DISP});
    cases.push_back('{"D", 37.0, 13.0, 16, 32, 2, 96});
    cases.push_back('{"E", nominal_core_period, 10.0, 12, 16, 1, 168});
    foreach (cases[i]) run_case(i, cases[i]);

    // Report and finish
    u_sdram.final_checks();
    note($sformatf("SDRAM: %0d READ, %0d WRITE, %0d REF; %0d display bursts, %0d others; display %0d words; ring %0d frames, %0d refused",
                   u_sdram.count_read, u_sdram.count_write, u_sdram.count_refresh, display_bursts, other_bursts,
                   u_display.words, u_ring.frames_sent, u_ring.frames_refused));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors, cases failed: %0s, first: %s", errors, join_names(failed_cases),
               first_failure == "" ? "in a testbench unit" : first_failure);
      $fatal(1, "bench failed");
    end
  end

  function automatic string join_names(string names[$]);
    string text;
    text = "";
    foreach (names[i]) text = {text, i == 0 ? "" : " ", names[i]};
    return text == "" ? "none" : text;
  endfunction

endmodule
