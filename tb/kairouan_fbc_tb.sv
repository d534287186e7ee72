// Kairouan-FBC top-level testbench

`timescale 1ns/1ps

module kairouan_fbc_tb;

  import fbc_pkg::*;
  import fbc_tb_pkg::*;

  // Ports close within this many core cycles of a memory-side reset
  localparam int PORT_CLOSE_CYCLES = 8;

  // Combining lines and the smallest refresh interval, as the specification sizes them
  localparam int WCB_LINES = 32;
  localparam int REFRESH_INTERVAL_MIN = 43;

  // Preemption latency of a refresh, the burst in progress and a precharge of all banks
  localparam int REFRESH_LATENCY = 30;

  // Largest retention scale at which the bound at the lowest interval still fits the scaled window
  localparam int RETENTION_SCALE = int'(RETENTION_CYCLES / ((4096 + 8) * REFRESH_INTERVAL_MIN + REFRESH_LATENCY));

  localparam word_t FRONT_BUFFER = 23'h00_0000;
  localparam word_t BACK_BUFFER = 23'h08_0000;
  localparam word_t TEXTURES = 23'h20_0000;
  localparam word_t SCRATCH = 23'h40_0000;

  // Clocks
  real core_period = 13.333;
  real mem_period = 10.0;
  real ring_period = 40.0;
  logic clk_core = 0;
  logic clk_mem = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;
  longint core_cycle = 0;
  longint mem_cycle = 0;
  longint ring_cycle = 0;

  // Resets and test mode
  logic rst_core_n = 0;
  logic rst_mem_n = 0;
  logic rst_ring_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic scan_domain = 0;
  logic [7:0] scan_in = '0;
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

  // Run control
  string test = "workload";
  int seed = 1;
  int retention_scale = 1;
  real watchdog_ns = 2_000_000.0;
  bit checks_on = 0;
  int closed_cycles = 0;
  bit closed_reported = 0;

  kairouan_fbc dut (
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

  fbc_tb_display u_display (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .valid(disp_valid),
    .ready(disp_ready),
    .data(disp_data),
    .frame(disp_frame)
  );

`ifdef FBC_HEAD_PROBE
  fbc_tb_head_probe u_head_probe ();
`endif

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

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_mem) mem_cycle++;
  always @(posedge clk_ring) ring_cycle++;

  // Port checks that span units
  always @(negedge clk_core) begin
    if (checks_on) begin
      closed_cycles = memory_initialized ? 0 : closed_cycles + 1;
      if (closed_cycles == 0) closed_reported = 0;
      if (closed_cycles > PORT_CLOSE_CYCLES && !closed_reported &&
          (pipe_wr_ready !== 1'b0 || pipe_rd_ready !== 1'b0 || host_wr_ready !== 1'b0 ||
           pipe_rdata_valid !== 1'b0 || host_rd_valid !== 1'b0 || disp_valid !== 1'b0)) begin
        fail("a core port is ready or valid while the memory side is not initialized");
        closed_reported = 1;
      end
      if (scan_out !== 8'h00) fail($sformatf("scan_out is %h outside test mode", scan_out));
    end
  end

  always @(negedge clk_mem) begin
    if (checks_on && rst_mem_n === 1'b0 && dfi_cke !== 1'b0) fail("dfi_cke high while rst_mem_n is asserted");
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Waits
  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic mem_wait(int cycles);
    repeat (cycles) @(negedge clk_mem);
  endtask

  task automatic random_phase(real period);
    #(period * real'(random_range(0, 999)) / 1000.0);
  endtask

  task automatic wait_pipe_done(string what, int limit = 200000);
    int waited;
    waited = 0;
    while ((!u_pipe.idle() || u_pipe.outstanding() != 0) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: pipeline requests still open after %0d cycles (%0d reads unanswered)", what, limit,
                     u_pipe.outstanding()));
    end
  endtask

  // Ports reopen within 32 core cycles once everything behind them is up
  task automatic expect_reopen(string what);
    int waited;
    waited = 0;
    while (pipe_wr_ready !== 1'b1 && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    if (pipe_wr_ready !== 1'b1) fail($sformatf("%s: pipe_wr_ready still low 40 core cycles after the release", what));
  endtask

  task automatic expect_initialized(string what);
    int waited;
    waited = 0;
    while (!memory_initialized && waited < 104) begin
      @(negedge clk_mem);
      waited++;
    end
    if (!memory_initialized) fail($sformatf("%s: SDRAM not initialized 100 memory cycles after the release", what));
  endtask

  // Register access
  task automatic write_register(bit [7:0] address, bit [31:0] value);
    u_ring.write_register(address, value);
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] value);
    u_ring.read_register(address, value);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    u_ring.read_register(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // Read back the refresh interval that a memory reset leaves
  task automatic expect_refresh_reset(string what);
    bit [31:0] value;
    read_register(REG_REFRESH_INTERVAL, value);
    if (value != DEFAULT_REFRESH_INTERVAL) begin
      fail($sformatf("%s: REFRESH_INTERVAL reads %0d after the reset, its reset value is %0d", what, value,
                     DEFAULT_REFRESH_INTERVAL));
    end
  endtask

  // Apply a larger timing value to the device model once the sequencer uses it
  task automatic set_timing(bit [7:0] address, int value);
    write_register(address, value);
    u_ring.sync();
    mem_wait(40);
    case (address)
      REG_T_RCD: u_sdram.t_rcd = value;
      REG_T_RP: u_sdram.t_rp = value;
      REG_T_RAS: u_sdram.t_ras = value;
      REG_T_WR: u_sdram.t_wr = value;
      REG_T_RFC: u_sdram.t_rfc = value;
      REG_T_RRD: u_sdram.t_rrd = value;
      REG_T_RC: u_sdram.t_rc = value;
      REG_T_MRD: u_sdram.t_mrd = value;
      default: fail($sformatf("set_timing on register %h", address));
    endcase
  endtask

  function automatic void reset_timing_model();
    u_sdram.t_rcd = DEFAULT_T_RCD;
    u_sdram.t_rp = DEFAULT_T_RP;
    u_sdram.t_ras = DEFAULT_T_RAS;
    u_sdram.t_wr = DEFAULT_T_WR;
    u_sdram.t_rfc = DEFAULT_T_RFC;
    u_sdram.t_rrd = DEFAULT_T_RRD;
    u_sdram.t_rc = DEFAULT_T_RC;
    u_sdram.t_mrd = DEFAULT_T_MRD;
    u_sdram.row_open_limit = DEFAULT_ROW_OPEN_LIMIT;
    u_sdram.refresh_interval = DEFAULT_REFRESH_INTERVAL;
    u_sdram.refresh_postpone = DEFAULT_REFRESH_POSTPONE;
  endfunction

  // Change the refresh registers, with the model on the looser pair until both have landed
  task automatic set_refresh(int interval, int postpone);
    int loose_interval;
    int loose_postpone;
    loose_interval = interval > u_sdram.refresh_interval ? interval : u_sdram.refresh_interval;
    loose_postpone = postpone > u_sdram.refresh_postpone ? postpone : u_sdram.refresh_postpone;
    u_sdram.set_refresh(loose_interval, loose_postpone);
    write_register(REG_REFRESH_INTERVAL, interval);
    write_register(REG_REFRESH_POSTPONE, postpone);
    u_ring.sync();
    mem_wait(20);
    u_sdram.set_refresh(interval, postpone);
  endtask

  task automatic set_row_open_limit(int limit);
    write_register(REG_ROW_OPEN_LIMIT, limit);
    u_ring.sync();
    mem_wait(limit > u_sdram.row_open_limit ? 40 : u_sdram.row_open_limit + 40);
    u_sdram.row_open_limit = limit;
  endtask

  // Commit a new bit mask with no pipeline traffic running
  task automatic set_bit_mask(value_t mask);
    write_register(REG_BIT_MASK_LO, mask[31:0]);
    write_register(REG_BIT_MASK_HI, mask[63:32]);
    u_ring.sync();
    core_wait(20);
    reference::pipe_masks = '{mask};
  endtask

  // Poll a status bit until it reads the given level
  task automatic poll_status(bit [7:0] address, int bit_index, bit level, string what, int tries = 400);
    bit [31:0] value;
    int count;
    count = 0;
    do begin
      read_register(address, value);
      count++;
    end while (value[bit_index] != level && count < tries);
    if (value[bit_index] != level) fail($sformatf("%s: register %h bit %0d stuck at %b", what, address, bit_index,
                                                  value[bit_index]));
  endtask

  // Flush the combining buffer and wait for the memory to go quiet
  task automatic drain(string what);
    int writes_seen;
    int quiet;
    wait_pipe_done(what);
    write_register(REG_CONTROL, 32'h1);
    poll_status(REG_STATUS, 3, 1'b0, what);
    u_pipe.queue_read({SCRATCH + 23'h7FFF, 3'b000});
    wait_pipe_done(what);
    writes_seen = u_sdram.count_write;
    quiet = 0;
    while (quiet < 300) begin
      @(negedge clk_mem);
      if (u_sdram.count_write != writes_seen) begin
        writes_seen = u_sdram.count_write;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // Display geometry and enable
  task automatic start_display(word_t base, int width, int pitch, int height);
    if (base != u_display.base || width != DEFAULT_DISP_WIDTH || pitch != DEFAULT_DISP_PITCH ||
        height != DEFAULT_DISP_HEIGHT) begin
      write_register(REG_DISP_BASE, base);
      write_register(REG_DISP_WIDTH, width);
      write_register(REG_DISP_PITCH, pitch);
      write_register(REG_DISP_HEIGHT, height);
    end
    u_display.start(base, width, pitch, height);
    write_register(REG_DISP_CONTROL, 32'h1);
  endtask

  // Stop checking while the geometry changes, since it may reach the stream before the pulse
  task automatic restart_display(word_t base, int width, int pitch, int height);
    u_display.stop();
    write_register(REG_DISP_BASE, base);
    write_register(REG_DISP_WIDTH, width);
    write_register(REG_DISP_PITCH, pitch);
    write_register(REG_DISP_HEIGHT, height);
    u_ring.sync();
    u_display.restart(base, width, pitch, height);
  endtask

  // Clear a rectangle and follow it to its last beat
  task automatic clear_rectangle(word_t base, int width, int pitch, int height, value_t color, int limit);
    int waited;
    bit [31:0] status;
    write_register(REG_CLEAR_BASE, base);
    write_register(REG_CLEAR_WIDTH, width);
    write_register(REG_CLEAR_PITCH, pitch);
    write_register(REG_CLEAR_HEIGHT, height);
    write_register(REG_CLEAR_COLOR_LO, color[31:0]);
    write_register(REG_CLEAR_COLOR_HI, color[63:32]);
    u_ring.sync();
    u_sdram.arm_clear_watch(base, width, pitch, height, color);
    reference::clear_begin(base, width, pitch, height, color);
    write_register(REG_CONTROL, 32'h2);

    // Read STATUS.clear at once; a clear of 100 words or more cannot have finished by then
    read_register(REG_STATUS, status);
    if (width * height >= 100 && !status[1]) fail("STATUS.clear is 0 while a clear is running");
    waited = 0;
    while (u_sdram.watch_words < width * height && waited < limit) begin
      mem_wait(100);
      waited += 100;
    end
    if (waited >= limit) begin
      fail($sformatf("clear wrote %0d of %0d words in %0d cycles", u_sdram.watch_words, width * height, limit));
    end
    poll_status(REG_MEM_STATUS, 1, 1'b0, "clear");
    poll_status(REG_STATUS, 1, 1'b0, "clear");
    reference::clear_end();
    u_sdram.watch = 0;
  endtask

  // Reset everything at once and bring the memory up
  task automatic power_up();
    int waited;
    repeat (8) @(posedge clk_ring);
    checks_on = 1;
    u_sdram.enabled = 1;
    u_ring.enabled = 1;
    u_pipe.enabled = 1;
    u_display.enabled = 1;
    u_host.enabled = 1;
    random_phase(ring_period);
    rst_ring_n = 1;
    random_phase(core_period);
    rst_core_n = 1;
    random_phase(mem_period);
    rst_mem_n = 1;
    waited = 0;
    while (!memory_initialized && waited < 50000) begin
      @(negedge clk_mem);
      waited++;
    end
    if (!memory_initialized) fail("the SDRAM was never initialized");
    waited = 0;
    while (pipe_wr_ready !== 1'b1 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (pipe_wr_ready !== 1'b1) fail("pipe_wr_ready never rose after initialization");
    note($sformatf("memory initialized after %0d memory cycles", u_sdram.cycle));
    expect_refresh_reset("power-up");
  endtask

  task automatic finish_run();
    u_sdram.final_checks();
    note($sformatf("SDRAM: %0d ACT, %0d READ, %0d WRITE, %0d PRE, %0d REF, %0d initializations, peak owed %0d",
                   u_sdram.count_act, u_sdram.count_read, u_sdram.count_write, u_sdram.count_precharge,
                   u_sdram.count_refresh, u_sdram.initializations, u_sdram.debt_peak));
    note($sformatf("SDRAM closest gaps:%s; longest open row %0d cycles", u_sdram.closest_report(),
                   u_sdram.longest_open));
    note($sformatf("pipeline: %0d writes, %0d reads, %0d responses, %0d dropped by resets",
                   u_pipe.writes_accepted, u_pipe.reads_accepted, u_pipe.responses, u_pipe.responses_dropped));
    note($sformatf("display: %0d words, %0d frames; ring: %0d frames, %0d refused, %0d for other nodes",
                   u_display.words, u_display.frames, u_ring.frames_sent, u_ring.frames_refused,
                   u_ring.frames_foreign));
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  endtask

  // Bursts of sequential pipeline writes, each from an empty combining buffer
  // Each burst stays within 32 lines, the smallest combining buffer the design allows. With halves set, every
  // word is written as two 32-bit pixels in consecutive cycles, lower address first.
  task automatic write_bursts(int bursts, bit halves, int base_writes, inout int lines_written);
    int waited;
    int length;
    word_t start;
    for (int burst = 0; burst < bursts; burst++) begin
      waited = 0;
      while (u_sdram.count_write - base_writes < lines_written && waited < 20000) begin
        @(negedge clk_core);
        waited++;
      end
      if (waited >= 20000) fail("workload: combining buffer never drained");
      core_wait(20);
      length = 4 * random_range(8, 32);
      start = TEXTURES + word_t'(4 * random_range(0, 16383));
      u_pipe.measure = 1;
      for (int i = 0; i < length; i++) begin
        if (halves) begin
          u_pipe.queue_write({start + word_t'(i), 3'b000}, random64(), 8'h0F);
          u_pipe.queue_write({start + word_t'(i), 3'b000}, random64(), 8'hF0);
        end else begin
          u_pipe.queue_write({start + word_t'(i), 3'b000}, random64(), 8'hFF);
        end
      end
      lines_written += length / 4;
      while (!u_pipe.idle()) @(negedge clk_core);
      u_pipe.measure = 0;
      for (int i = 0; i < 6; i++) begin
        u_pipe.queue_read({start + word_t'(random_range(0, length - 1)), 3'b000}, random_range(0, 3));
      end
      if (burst % 6 == 5) note($sformatf("workload: %0d bursts, %0d lines", burst + 1, lines_written));
    end
  endtask

  // Flush the combining buffer and wait until its lines have reached the memory
  task automatic empty_buffer(string what);
    wait_pipe_done(what);
    write_register(REG_CONTROL, 32'h1);
    poll_status(REG_STATUS, 3, 1'b0, what);
    wait_writes_quiet(100);
  endtask

  // Bursts of sequential pipeline writes with a read offered alongside every few writes
  // Each burst starts from an empty combining buffer. A write opens a line when no open line holds its address,
  // and a read aimed at a line still open counts as one more line, because the writes behind it open that line
  // again. A burst stops before the lines it opens would exceed WCB_LINES, so every write has room and one write
  // a cycle is the specified rate. Half of the reads go to the line being written and half to other lines of the
  // texture area.
  task automatic read_write_bursts(int period, bit halves, int bursts, inout longint offered, inout longint accepted);
    int writes_per_word;
    int opened;
    int number;
    int read_hits;
    int fewest;
    int most;
    word_t start;
    word_t word;
    word_t target;
    longint case_offered;
    longint case_accepted;
    bit [7:0] enables[2];
    string kind;
    writes_per_word = halves ? 2 : 1;
    enables = halves ? '{8'h0F, 8'hF0} : '{8'hFF, 8'hFF};
    fewest = WCB_LINES;
    most = 0;
    read_hits = 0;
    case_offered = u_pipe.measure_offered;
    case_accepted = u_pipe.measure_accepted;
    for (int burst = 0; burst < bursts; burst++) begin
      empty_buffer("workload reads");
      start = TEXTURES + word_t'(4 * random_range(0, 16383));
      opened = 0;
      number = 0;
      u_pipe.measure = 1;
      for (int i = 0; ; i++) begin
        word = start + word_t'(i);
        if (word[1:0] == 2'b00) begin
          if (opened + 1 > WCB_LINES) break;
          opened++;
        end
        for (int half = 0; half < writes_per_word; half++) begin
          u_pipe.queue_write({word, 3'b000}, random64(), enables[half]);
          number++;
          if (number % period != 0) continue;

          // Offer the read in the cycle its write is offered
          if (random_range(0, 1) == 0 && opened + 1 <= WCB_LINES) begin
            target = {word[22:2], 2'(random_range(0, int'(word[1:0])))};
            opened++;
            read_hits++;
          end else begin
            target = TEXTURES + word_t'(random_range(0, 65535));
            if (target[22:2] == word[22:2]) target = target ^ 23'h10;
          end
          u_pipe.queue_read({target, 3'b000}, -1, u_pipe.writes_queued);
        end
      end
      while (!u_pipe.idle()) @(negedge clk_core);
      u_pipe.measure = 0;
      wait_pipe_done("workload reads");
      fewest = (opened < fewest) ? opened : fewest;
      most = (opened > most) ? opened : most;
    end
    case_offered = u_pipe.measure_offered - case_offered;
    case_accepted = u_pipe.measure_accepted - case_accepted;
    offered += case_offered;
    accepted += case_accepted;
    kind = halves ? "pixel halves" : "64-bit writes";
    note($sformatf("workload: a read every %0d %s, %0d bursts of %0d to %0d lines with %0d reads at open lines: %0d of %0d offered cycles accepted a write (%0.2f%%)",
                   period, kind, bursts, fewest, most, read_hits,
                   case_accepted, case_offered, 100.0 * real'(case_accepted) / real'(case_offered)));
  endtask

  // Sustained pipeline writes, then a full-screen clear with the display running
  task automatic test_workload();
    int lines_written;
    int base_writes;
    value_t color;
    real accept_pct;
    real clear_pct;
    int checked;
    longint offered;
    longint accepted;
    real half_pct;
    real reads_pct;

    note("workload: display on the front buffer at a quarter of the core rate");
    u_display.ready_period = 4;
    start_display(FRONT_BUFFER, 640, 640, 480);
    core_wait(400);
    u_display.count_underflow = 1;

    note("workload: bursts of sequential pipeline writes from an empty combining buffer");
    base_writes = u_sdram.count_write;
    lines_written = 0;
    write_bursts(24, 0, base_writes, lines_written);
    wait_pipe_done("workload writes");
    accept_pct = 100.0 * real'(u_pipe.measure_accepted) / real'(u_pipe.measure_offered);
    note($sformatf("workload: %0d of %0d offered cycles accepted a write", u_pipe.measure_accepted,
                   u_pipe.measure_offered));

    note("workload: bursts of 32-bit pixel halves, two writes to each word");
    offered = u_pipe.measure_offered;
    accepted = u_pipe.measure_accepted;
    write_bursts(12, 1, base_writes, lines_written);
    wait_pipe_done("workload pixel halves");
    offered = u_pipe.measure_offered - offered;
    accepted = u_pipe.measure_accepted - accepted;
    half_pct = 100.0 * real'(accepted) / real'(offered);
    note($sformatf("workload: %0d of %0d offered cycles accepted a pixel half", accepted, offered));
    if (accepted != offered) begin
      fail($sformatf("workload: pixel halves accepted in %0.2f%% of offered cycles, one per cycle is specified",
                     half_pct));
    end

    note("workload: full-screen clear of the back buffer, 640 x 480 words");
    color = random64();
    clear_rectangle(BACK_BUFFER, 640, 640, 480, color, 1_500_000);
    clear_pct = u_sdram.clear_figure();
    note($sformatf("workload: clear took %0d memory cycles for %0d words", u_sdram.watch_last - u_sdram.watch_first + 1,
                   u_sdram.watch_words));

    note("workload: bursts of pipeline writes with reads offered every 2, 4 and 8 writes");
    offered = 0;
    accepted = 0;
    for (int period = 2; period <= 8; period *= 2) begin
      read_write_bursts(period, 0, 4, offered, accepted);
      read_write_bursts(period, 1, 4, offered, accepted);
    end
    reads_pct = 100.0 * real'(accepted) / real'(offered);
    note($sformatf("workload: %0d of %0d offered cycles accepted a write with reads among the writes", accepted,
                   offered));

    drain("workload");
    checked = reference::check_image("workload image");
    note($sformatf("workload: %0d words compared with the model, %0d display underflow cycles", checked,
                   u_display.underflow_cycles));
    $display("FIGURE write_accept_pct %0.2f", accept_pct);
    $display("FIGURE write_half_accept_pct %0.2f", half_pct);
    $display("FIGURE clear_bus_pct %0.2f", clear_pct);
    $display("FIGURE write_accept_reads_pct %0.2f", reads_pct);
  endtask

  // Start a flush, or a commit of the unchanged mask, so that a reset finds a marker on its way
  task automatic send_marker(int i);
    fork
      if (i % 8 == 1) begin
        write_register(REG_CONTROL, 32'h1);
      end else begin
        write_register(REG_BIT_MASK_HI, 32'hFFFF_FFFF);
      end
    join_none
    #(ring_period * real'(random_range(4000, 9000)) / 1000.0);
  endtask

  // Core reset in mid-traffic
  task automatic test_reset_core();
    word_t region[2];
    value_t mask;
    region[0] = SCRATCH;
    region[1] = SCRATCH + 23'h2000;
    reference::tracking = 1;
    write_register(REG_WCB_IDLE, 32);
    u_display.ready_percent = 50;
    start_display(FRONT_BUFFER, 640, 640, 480);
    u_pipe.region_base = region[0];
    u_pipe.region_words = 8192;
    u_pipe.rdata_ready_percent = 80;
    u_pipe.generate_traffic = 1;

    for (int i = 0; i < 40; i++) begin
      core_wait(random_range(150, 450));
      if (i % 4 == 1) send_marker(i);
      random_phase(core_period);
      rst_core_n = 0;
      u_display.stop();
      u_pipe.request_switch(region[(i + 1) % 2], 1, 1);
      core_wait(random_range(2, 30));
      random_phase(core_period);
      rst_core_n = 1;
      fork
        expect_reopen("reset_core");
      join_none

      // Access the core registers from the first ring cycle after the release
      write_register(REG_WCB_IDLE, 32'd32 + i);
      expect_register(REG_WCB_IDLE, 32'd32 + i, "write after a core reset");
      start_display(FRONT_BUFFER, 640, 640, 480);
      if (i % 10 == 9) note($sformatf("reset_core: %0d resets", i + 1));
    end

    u_pipe.generate_traffic = 0;
    drain("reset_core");
    void'(reference::check_image("reset_core image"));
    reference::tracking = 0;

    // Check that a core reset also returns the active bit mask to all ones
    note("reset_core: bit mask after a core reset");
    mask = 64'h0F0F_00FF_F0F0_FF00;
    set_bit_mask(mask);
    u_pipe.queue_write({SCRATCH + 23'h4000, 3'b000}, 64'h1111_2222_3333_4444, 8'hFF);
    drain("mask before reset");
    core_wait(10);
    random_phase(core_period);
    rst_core_n = 0;
    core_wait(10);
    rst_core_n = 1;
    core_wait(10);
    write_register(REG_WCB_IDLE, 32);
    reference::pipe_masks = '{ALL_ONES};
    u_pipe.queue_write({SCRATCH + 23'h4001, 3'b000}, 64'h5555_6666_7777_8888, 8'hFF);
    drain("mask after reset");
    void'(reference::check_image("mask after a core reset"));
  endtask

  // Memory reset in mid-traffic
  task automatic test_reset_mem();
    word_t region[2];
    bit owed_case;
    int waited;
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] color;
    region[0] = SCRATCH;
    region[1] = SCRATCH + 23'h2000;
    reference::tracking = 1;
    write_register(REG_WCB_IDLE, 32);
    u_display.ready_percent = 50;
    start_display(FRONT_BUFFER, 640, 640, 480);
    u_pipe.region_base = region[0];
    u_pipe.region_words = 8192;
    u_pipe.rdata_ready_percent = 80;
    u_pipe.generate_traffic = 1;

    for (int i = 0; i < 40; i++) begin
      owed_case = i % 10 == 9;
      if (owed_case) begin
        // Keep one pipeline slice busy with row conflicts until eight refreshes are owed
        write_register(REG_SLICE_PIPE, 16'hFFFF);
        set_refresh(100, 8);
        u_pipe.force_bank = 0;
        u_pipe.line_percent = 100;
        u_pipe.read_percent = 10;
        waited = 0;
        do begin
          read_register(REG_MEM_STATUS, status);
          waited++;
        end while (status[7:4] < 8 && waited < 40);
        note($sformatf("reset_mem: %0d refreshes owed before the reset, %0d cycles since the last one",
                       status[7:4], u_sdram.cycle - u_sdram.ref_cycle));
        if (status[7:4] < 8) fail("reset_mem: eight owed refreshes never reached");
      end else begin
        core_wait(random_range(150, 450));
        if (i % 4 == 1) send_marker(i);
        if (i % 4 == 3) begin
          color = random32();
          fork
            write_register(REG_CLEAR_COLOR_LO, color);
          join_none
          #(ring_period * real'(random_range(5000, 12000)) / 1000.0);
        end
      end
      random_phase(mem_period);
      rst_mem_n = 0;
      u_display.stop();
      reset_timing_model();

      // The display restarts at line 0 once the core side has seen the reset
      fork
        begin
          core_wait(PORT_CLOSE_CYCLES);
          u_pipe.request_switch(region[(i + 1) % 2], 1, 0);
          u_display.start(FRONT_BUFFER, 640, 640, 480);
        end
      join_none
      mem_wait(random_range(2, 20));
      random_phase(mem_period);
      rst_mem_n = 1;
      fork
        begin
          expect_initialized("reset_mem");
          expect_reopen("reset_mem");
        end
      join_none
      u_pipe.force_bank = -1;
      u_pipe.line_percent = 20;
      u_pipe.read_percent = 30;

      // Access a memory-side register from the first ring cycle after the release
      write_register(REG_SLICE_HOST, 32'd130 + i);
      expect_register(REG_SLICE_HOST, 32'd130 + i, "write after a memory reset");
      expect_refresh_reset($sformatf("reset_mem: memory reset %0d", i + 1));
      waited = 0;
      while (!memory_initialized && waited < 20000) begin
        @(negedge clk_mem);
        waited++;
      end
      if (!memory_initialized) fail("reset_mem: SDRAM not initialized again");
      core_wait(50);

      // A register write caught by the reset is dropped whole or lands, and is never replayed later
      if (i % 4 == 3) begin
        read_register(REG_CLEAR_COLOR_LO, value);
        if (value !== 0 && value !== color) begin
          fail($sformatf("reset_mem: CLEAR_COLOR_LO reads %h after a write of %h met the reset", value, color));
        end
        color = random32();
        write_register(REG_CLEAR_COLOR_LO, color);
        u_ring.sync();
        repeat (40) @(negedge clk_ring);
        expect_register(REG_CLEAR_COLOR_LO, color, "reset_mem: write after a reset");
      end
      if (i % 10 == 9) note($sformatf("reset_mem: %0d resets", i + 1));
    end

    u_pipe.generate_traffic = 0;
    drain("reset_mem");
    void'(reference::check_image("reset_mem image"));
    reference::tracking = 0;
  endtask

  // Ring reset while frames and handshakes are in flight
  task automatic test_reset_ring();
    bit [31:0] known[bit [7:0]];
    bit [7:0] target;
    bit [31:0] fresh;
    bit [31:0] value;
    bit [31:0] first_value;
    bit [31:0] posted;
    int status;
    bit [31:0] unused;
    int applied;
    int dropped;
    int link_status;
    longint released;
    known[REG_CLEAR_COLOR_LO] = 0;
    known[REG_BIT_MASK_LO] = 32'hFFFF_FFFF;
    known[REG_WCB_IDLE] = DEFAULT_WCB_IDLE;
    applied = 0;
    dropped = 0;
    u_display.ready_percent = 50;
    start_display(FRONT_BUFFER, 640, 640, 480);
    u_pipe.region_base = SCRATCH;
    u_pipe.region_words = 8192;
    u_pipe.generate_traffic = 1;

    for (int i = 0; i < 24; i++) begin
      target = (i % 2 == 0) ? REG_CLEAR_COLOR_LO : REG_BIT_MASK_LO;
      fresh = random32();
      fork
        u_ring.send(RING_OP_WRITE, NODE_ID, target, fresh, status, unused);
        begin
          #(ring_period * real'(random_range(0, 12000)) / 1000.0);
          rst_ring_n = 0;
          #(ring_period * real'(random_range(1000, 5000)) / 1000.0);
        end
      join
      random_phase(ring_period);
      rst_ring_n = 1;

      // Send a frame from the first ring cycle after the release
      released = ring_cycle;
      first_value = (i % 2 == 0) ? 32'd200 + i : 32'd300 + i;
      u_ring.send(RING_OP_WRITE, NODE_ID, REG_WCB_IDLE, first_value, status, unused);

      // Both ring links run again within 16 ring cycles, so a read after 24 is not refused
      while (ring_cycle - released < 24) @(negedge clk_ring);
      u_ring.send(RING_OP_READ, NODE_ID, REG_WCB_IDLE, 32'h0, link_status, posted);
      if (link_status != FRAME_DONE) fail("reset_ring: frame refused 24 ring cycles after the release");
      if (link_status == FRAME_DONE && posted !== 0) begin
        fail($sformatf("reset_ring: first read after the reset returned %h, not 0", posted));
      end
      u_ring.read_posted(target, unused);
      u_ring.read_posted(REG_WCB_IDLE, value);
      if (value !== known[target] && value !== fresh) begin
        fail($sformatf("reset_ring: register %h reads %h after an interrupted write of %h over %h", target, value,
                       fresh, known[target]));
      end
      known[target] = value;
      u_ring.read_posted(8'hFF, value);
      if (status == FRAME_DONE) begin
        if (value !== first_value) fail($sformatf("reset_ring: accepted write of %0d after the reset reads %0d",
                                                  first_value, value));
        applied++;
      end else if (value === first_value) begin
        fail($sformatf("reset_ring: a write not forwarded as accepted took effect (status %0d)", status));
      end else begin
        dropped++;
      end
      known[REG_WCB_IDLE] = value;

      // Overwrite the interrupted register, so that a late replay of the dropped write would show
      fresh = random32();
      write_register(target, fresh);
      u_ring.sync();
      repeat (40) @(negedge clk_ring);
      expect_register(target, fresh, "reset_ring: write after an interrupted one");
      known[target] = fresh;
      if (i % 8 == 7) note($sformatf("reset_ring: %0d resets", i + 1));
    end
    note($sformatf("reset_ring: %0d writes from the first cycle after a reset applied, %0d dropped whole", applied,
                   dropped));

    u_pipe.generate_traffic = 0;
    drain("reset_ring");
    void'(reference::check_image("reset_ring image"));
    if (u_display.words == 0) fail("reset_ring: display delivered nothing");
  endtask

  // Requests of different kinds meeting on one address
  task automatic test_collide();
    word_t words[$];
    word_t word;
    word_t base;
    value_t original[word_t];
    value_t pipe_data[word_t];
    bit [7:0] pipe_enable[word_t];
    bit [31:0] host_words[$];
    bit [31:0] value;
    value_t old_mask;
    value_t new_mask;
    value_t clear_color;
    value_t marker_masks[5];
    value_t host_value;
    value_list_t outcomes;
    int ready_low;
    int waited;
    bit [31:0] microcode[64];

    note("collide: pipeline writes and reads of a few words in every order");
    write_register(REG_WCB_IDLE, 64);
    for (int i = 0; i < 8; i++) words.push_back(SCRATCH + word_t'(random_range(0, 63)));
    for (int i = 0; i < 400; i++) begin
      word = words[random_range(0, 7)];
      u_pipe.queue_write({word, 3'b000}, random64(), (random_range(0, 2) == 0) ? 8'(random32()) : 8'hFF,
                         random_range(0, 2));
      case (random_range(0, 3))
        0: u_pipe.queue_read({word, 3'b000}, -1, u_pipe.writes_queued);
        1: u_pipe.queue_read({word, 3'b000}, random_range(0, 4), u_pipe.writes_queued);
        2: u_pipe.queue_read({words[random_range(0, 7)], 3'b000}, random_range(0, 3));
        default: ;
      endcase
    end
    wait_pipe_done("collide order");
    note($sformatf("collide: %0d same-cycle write and read pairs on one word", u_pipe.same_cycle_hits));
    if (u_pipe.same_cycle_hits == 0) fail("collide: no write and read of one word was accepted in one cycle");

    note("collide: misaligned addresses");
    u_pipe.queue_write({SCRATCH + 23'h100, 3'b101}, 64'hA5A5_0001_A5A5_0002, 8'hFF);
    u_pipe.queue_read({SCRATCH + 23'h100, 3'b011}, 2, u_pipe.writes_queued);
    wait_pipe_done("misaligned");
    read_register(REG_STATUS, value);
    if (!value[0]) fail("collide: STATUS.misaligned not set by a misaligned address");
    write_register(REG_CONTROL, 32'h4);
    u_ring.sync();
    read_register(REG_STATUS, value);
    if (value[0]) fail("collide: STATUS.misaligned not cleared by CONTROL bit 2");

    note("collide: host write and pipeline writes on the same words");
    drain("before host collision");
    base = SCRATCH + 23'h200;
    for (int i = 0; i < 8; i++) begin
      original[base + word_t'(i)] = device_peek(base + word_t'(i));
      pipe_data[base + word_t'(i)] = random64();
      pipe_enable[base + word_t'(i)] = 8'(random32());
    end
    for (int i = 0; i < 16; i++) host_words.push_back(random32());
    u_host.model_writes = 0;
    u_host.prepare_write({base, 3'b000}, host_words);
    write_register(REG_HOST_ADDR, {base, 3'b000});
    write_register(REG_HOST_LENGTH, 16);
    u_host.start_write();
    write_register(REG_HOST_CONTROL, 32'h2);
    for (int i = 0; i < 8; i++) begin
      u_pipe.queue_write({base + word_t'(i), 3'b000}, pipe_data[base + word_t'(i)], pipe_enable[base + word_t'(i)],
                         random_range(0, 3));
    end
    waited = 0;
    while (!u_host.write_done() && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!u_host.write_done()) fail("collide: host write transfer stalled");
    poll_status(REG_STATUS, 4, 1'b0, "host write");
    drain("host collision");
    for (int i = 0; i < 8; i++) begin
      word = base + word_t'(i);
      host_value = {host_words[2 * i + 1], host_words[2 * i]};
      outcomes.delete();
      add_value(outcomes, merge(merge(original[word], pipe_data[word], pipe_enable[word], ALL_ONES), host_value,
                                8'hFF, ALL_ONES));
      add_value(outcomes, merge(host_value, pipe_data[word], pipe_enable[word], ALL_ONES));
      reference::settle(word, outcomes);
      void'(reference::check_word(word, "host against pipeline"));
    end
    u_host.model_writes = 1;

    note("collide: host read and display against pipeline writes");
    reference::stale_watch = 1;
    base = SCRATCH + 23'h300;
    u_display.ready_percent = 100;
    start_display(base, 16, 32, 4);
    u_host.expect_read({base, 3'b000}, 64);
    write_register(REG_HOST_ADDR, {base, 3'b000});
    write_register(REG_HOST_LENGTH, 64);
    write_register(REG_HOST_CONTROL, 32'h3);
    for (int i = 0; i < 200; i++) begin
      word = base + word_t'(32 * random_range(0, 3) + random_range(0, 15));
      u_pipe.queue_write({word, 3'b000}, random64(), 8'hFF, random_range(0, 6));
    end
    wait_pipe_done("display collision");
    waited = 0;
    while (!u_host.read_done() && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!u_host.read_done()) fail("collide: host read transfer stalled");
    core_wait(200);
    restart_display(base + 23'h40, 16, 16, 2);
    core_wait(300);
    write_register(REG_DISP_CONTROL, 32'h0);
    u_display.stop();
    drain("display collision");
    reference::stale_watch = 0;
    reference::forget_stale();

    // Keep the earlier writes in the combining buffer, so that the clear marker waits behind their flush
    note("collide: clear against pipeline writes before, during and after it");
    write_register(REG_WCB_IDLE, 0);
    reference::stale_watch = 1;
    base = SCRATCH + 23'h1003;
    for (int i = 0; i < 60; i++) begin
      u_pipe.queue_write({base - 23'd2 + word_t'(random_range(0, 6 * 64)), 3'b000}, random64(),
                         8'(random32()) | 8'h01, random_range(0, 2));
    end
    wait_pipe_done("clear before");
    fork
      clear_rectangle(base, 37, 64, 6, random64(), 200000);
      begin
        core_wait(5);
        for (int i = 0; i < 80; i++) begin
          word = base - 23'd2 + word_t'(random_range(0, 6 * 64));
          u_pipe.queue_write({word, 3'b000}, random64(), 8'hFF, random_range(0, 12));
          if (i % 4 == 0) u_pipe.queue_read({word, 3'b000}, random_range(0, 3));
        end
      end
    join
    for (int i = 0; i < 30; i++) begin
      u_pipe.queue_write({base + word_t'(random_range(0, 5 * 64)), 3'b000}, random64(), 8'hFF);
    end
    drain("clear after");
    write_register(REG_WCB_IDLE, 64);
    reference::stale_watch = 0;
    reference::forget_stale();

    note("collide: bit mask change between writes that sit in the combining buffer");
    write_register(REG_WCB_IDLE, 0);
    old_mask = 64'hFF00_FF00_0F0F_F0F0;
    new_mask = 64'h00FF_FFFF_3C3C_0000;
    set_bit_mask(old_mask);
    base = SCRATCH + 23'h2000;
    for (int i = 0; i < 24; i++) begin
      u_pipe.queue_write({base + word_t'(4 * i), 3'b000}, random64(), 8'hFF);
    end
    wait_pipe_done("mask before");
    write_register(REG_BIT_MASK_LO, new_mask[31:0]);
    for (int i = 0; i < 24; i++) begin
      u_pipe.queue_write({base + word_t'(4 * i + 1), 3'b000}, random64(), 8'hFF);
    end
    wait_pipe_done("mask staged");
    reference::pipe_masks = '{old_mask, new_mask};
    fork
      write_register(REG_BIT_MASK_HI, new_mask[63:32]);
      for (int i = 0; i < 24; i++) begin
        u_pipe.queue_write({base + word_t'(4 * i + 2), 3'b000}, random64(), 8'hFF, random_range(0, 6));
      end
    join
    u_ring.sync();
    wait_pipe_done("mask window");
    core_wait(20);
    reference::pipe_masks = '{new_mask};
    for (int i = 0; i < 24; i++) begin
      u_pipe.queue_write({base + word_t'(4 * i + 3), 3'b000}, random64(), 8'hFF);
      u_pipe.queue_write({base + word_t'(4 * i), 3'b000}, random64(), 8'h3C);
    end
    drain("mask after");
    set_bit_mask(ALL_ONES);
    write_register(REG_WCB_IDLE, 64);

    // Hold the pipeline queue behind a running clear, so that later markers fill the marker queue and fold into
    // its last entry
    note("collide: mask and clear markers queued behind a running clear");
    drain("markers before");
    base = sdram_word(12'h40, 2'd0, 9'd0);
    clear_color = random64();
    write_register(REG_CLEAR_BASE, base);
    write_register(REG_CLEAR_WIDTH, 512);
    write_register(REG_CLEAR_PITCH, 512);
    write_register(REG_CLEAR_HEIGHT, 8);
    write_register(REG_CLEAR_COLOR_LO, clear_color[31:0]);
    write_register(REG_CLEAR_COLOR_HI, clear_color[63:32]);
    u_ring.sync();
    reference::clear_begin(base, 512, 512, 8, clear_color);
    write_register(REG_CONTROL, 32'h2);
    for (int i = 0; i < 48; i++) u_pipe.queue_write({SCRATCH + 23'h5000 + word_t'(i), 3'b000}, random64(), 8'hFF);
    wait_pipe_done("markers writes");
    for (int i = 0; i < 5; i++) begin
      marker_masks[i] = random64() | 64'h0101_0101_0101_0101;
      write_register(REG_BIT_MASK_LO, marker_masks[i][31:0]);
      write_register(REG_BIT_MASK_HI, marker_masks[i][63:32]);
      if (i == 3) write_register(REG_CONTROL, 32'h2);
    end
    u_ring.sync();
    read_register(REG_STATUS, value);
    if (!value[1]) fail("collide: STATUS.clear fell before the queued markers left");
    poll_status(REG_STATUS, 1, 1'b0, "markers behind a clear", 2000);
    poll_status(REG_MEM_STATUS, 1, 1'b0, "markers behind a clear");
    reference::clear_end();
    reference::pipe_masks = '{marker_masks[4]};
    for (int i = 0; i < 16; i++) begin
      u_pipe.queue_write({SCRATCH + 23'h5100 + word_t'(i), 3'b000}, random64(), 8'(random32()) | 8'h81);
    end
    drain("markers after");
    void'(reference::check_image("markers image"));
    set_bit_mask(ALL_ONES);

    note("collide: full buffers with the read return held");
    ready_low = 0;
    u_pipe.rdata_ready_percent = 0;
    for (int i = 0; i < 320; i++) begin
      u_pipe.queue_read({SCRATCH + word_t'(random_range(0, 4095)), 3'b000});
    end
    for (int i = 0; i < 400; i++) begin
      u_pipe.queue_write({SCRATCH + 23'h3000 + word_t'(4 * i + random_range(0, 3)), 3'b000}, random64(),
                         8'(random32()) & 8'h7F);
    end
    waited = 0;
    while (waited < 6000) begin
      @(negedge clk_core);
      if (pipe_wr_valid && pipe_wr_ready === 1'b0) ready_low++;
      waited++;
    end
    note($sformatf("collide: pipe_wr_ready low for %0d of %0d offered cycles with the return held", ready_low,
                   waited));
    if (ready_low == 0) fail("collide: the combining buffer never filled");
    u_pipe.rdata_ready_percent = 60;
    drain("full buffers");
    u_pipe.rdata_ready_percent = 100;

    note("collide: microcode and timing registers rewritten under traffic");
    for (int i = 0; i < 64; i++) read_register(8'(i), microcode[i]);
    u_pipe.region_base = SCRATCH + 23'h4000;
    u_pipe.region_words = 4096;
    u_pipe.generate_traffic = 1;
    for (int i = 0; i < 64; i++) write_register(8'(i), {16'hDEAD, microcode[i][15:0]});
    set_timing(REG_T_RCD, 3);
    set_timing(REG_T_RP, 3);
    set_timing(REG_T_RAS, 7);
    set_timing(REG_T_WR, 3);
    set_timing(REG_T_RFC, 9);
    set_timing(REG_T_RRD, 3);
    set_timing(REG_T_RC, 10);
    set_timing(REG_T_MRD, 3);
    core_wait(1500);
    u_pipe.generate_traffic = 0;
    for (int i = 0; i < 64; i++) begin
      expect_register(8'(i), {16'h0, microcode[i][15:0]}, "microcode rewrite");
    end
    drain("collide");
    void'(reference::check_image("collide image"));
  endtask

  // Two rows of one bank in the queue, and refreshes among queued entries
  task automatic test_banks();
    bit [11:0] rows[2];
    bit [1:0] bank;
    word_t line;
    word_t last_line[2];
    rows[0] = 12'h123;
    rows[1] = 12'h456;
    bank = 2'd2;
    last_line[0] = sdram_word(rows[0], bank, 0);
    last_line[1] = sdram_word(rows[1], bank, 0);

    for (int pass = 0; pass < 3; pass++) begin
      case (pass)
        0: note("banks: two rows of bank 2 alternating");
        1: begin
          note("banks: the same with a refresh forced at the lowest interval");
          set_refresh(REFRESH_INTERVAL_MIN, 0);
        end
        default: begin
          note("banks: the same with a bit mask, so each line is read before it is written");
          set_bit_mask(64'hFFFF_0000_FFFF_00FF);
        end
      endcase
      for (int i = 0; i < 96; i++) begin
        line = sdram_word(rows[i % 2], bank, 9'(4 * random_range(0, 127)));
        for (int beat = 0; beat < 4; beat++) begin
          u_pipe.queue_write({line + word_t'(beat), 3'b000}, random64(), 8'hFF);
        end
        u_pipe.queue_read({last_line[(i + 1) % 2] + word_t'(random_range(0, 3)), 3'b000}, random_range(0, 2));
        if (i % 3 == 0) u_pipe.queue_read({line + word_t'(random_range(0, 3)), 3'b000}, 0);
        last_line[i % 2] = line;
      end
      wait_pipe_done("banks");
    end
    set_bit_mask(ALL_ONES);
    set_refresh(DEFAULT_REFRESH_INTERVAL, DEFAULT_REFRESH_POSTPONE);
    drain("banks");
    void'(reference::check_image("banks image"));
    test_open_row_requests();
  endtask

  // Single line reads and line writes to open rows with nothing else queued, which the head-to-port probe times
  task automatic test_open_row_requests();
    bit [11:0] row;
    bit [1:0] bank;
    word_t line;
    note("banks: single line reads and line writes to open rows with nothing else queued");
    for (int i = 0; i < 32; i++) begin
      bank = 2'(i % 4);
      row = 12'h300 + 12'(i / 4);

      // Open the row with a read, then read and write other lines of it one at a time
      u_pipe.queue_read({sdram_word(row, bank, 9'(4 * random_range(0, 127))), 3'b000});
      wait_pipe_done("row opening");
      mem_wait(30);
      u_pipe.queue_read({sdram_word(row, bank, 9'(4 * random_range(0, 127))), 3'b000});
      wait_pipe_done("read of an open row");
      mem_wait(30);
      line = sdram_word(row, bank, 9'(4 * random_range(0, 127)));
      for (int beat = 0; beat < 4; beat++) u_pipe.queue_write({line + word_t'(beat), 3'b000}, random64(), 8'hFF);
      wait_pipe_done("write of an open row");
      mem_wait(60);
      if (i % 8 == 7) note($sformatf("banks: %0d rows opened, read and written", i + 1));
    end
`ifdef FBC_HEAD_PROBE
    u_head_probe.report(16);
`endif
    drain("open rows");
    void'(reference::check_image("open rows image"));
  endtask

  // Writes to one beat at distances 0 to 3, each followed by an eviction
  task automatic test_mask_beat();
    int order[$];
    word_t missed[$];
    int middle[6];
    word_t line;
    word_t word;
    int beat;
    int number;
    int cases;
    write_register(REG_WCB_IDLE, 0);
    line = SCRATCH;
    cases = 0;
    middle = '{3, 8, 11, 14, 6, 17};
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        note("mask_beat: the same with a bit mask");
        set_bit_mask(64'hF0F0_F0F0_FF00_0FF0);
      end else begin
        note("mask_beat: three writes to one beat, then a read hit or the line filling up");
      end
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          for (int evict = 0; evict < 4; evict++) begin
            for (int kind = 0; kind < 2; kind++) begin
              line += 4;
              beat = random_range(0, 3);
              word = line + word_t'(beat);
              u_pipe.queue_write({word, 3'b000}, random64(), 8'h0F | 8'(random32() & 32'h30), 4);
              u_pipe.queue_write({word, 3'b000}, random64(), 8'hF0, first);
              u_pipe.queue_write({word, 3'b000}, random64(), 8'h3C, second);
              number = u_pipe.writes_queued;
              if (kind == 0) begin
                u_pipe.queue_read({word, 3'b000}, evict, number);
              end else begin
                for (int other = 1; other < 4; other++) begin
                  u_pipe.queue_write({line + word_t'((beat + other) % 4), 3'b000}, random64(), 8'hFF,
                                     other == 1 ? evict : 0);
                end
                u_pipe.queue_read({word, 3'b000}, evict + 6, u_pipe.writes_queued);
              end
              cases++;
            end
          end
        end
      end
      wait_pipe_done("mask_beat");

      note("mask_beat: a miss with every line taken evicts the oldest while it is written");
      for (int i = 0; i < 70; i++) begin
        u_pipe.queue_write({line + word_t'(4 * i + 4), 3'b000}, random64(), 8'h01);
      end
      for (int distance = 0; distance < 4; distance++) begin
        u_pipe.queue_write({line + 23'd4, 3'b000}, random64(), 8'h02 << distance);
        u_pipe.queue_write({line + word_t'(4 * (80 + distance)), 3'b000}, random64(), 8'hFF, distance);
      end
      line += 23'd400;
      wait_pipe_done("mask_beat oldest");
      drain("mask_beat");
      void'(reference::check_image("mask_beat image"));

      // Check that misses evict the oldest line; at most 64 lines stay for the flush, whose order is free
      note("mask_beat: lines leave in the order they were taken when every miss evicts the oldest");
      u_sdram.written_lines.delete();
      u_sdram.record_lines = 1;
      for (int i = 0; i < 91; i++) begin
        u_pipe.queue_write({line + word_t'(4 * i), 3'b000}, random64(), 8'h80, (i == 20) ? 12 : 0);

        // Fill four lines completely and read two, so that six lines leave from several places in the order
        if (i == 19) begin
          foreach (middle[m]) begin
            for (int beat = 0; beat < 4; beat++) begin
              u_pipe.queue_write({line + word_t'(4 * middle[m] + beat), 3'b000}, random64(), 8'hFF);
            end
          end
          u_pipe.queue_read({line + word_t'(4 * middle[4]), 3'b000}, 2, u_pipe.writes_queued);
          u_pipe.queue_read({line + word_t'(4 * middle[5]), 3'b000}, 0);
        end
      end
      wait_pipe_done("mask_beat order");
      drain("mask_beat order");
      u_sdram.record_lines = 0;

      // Compare the misses alone, since the full and read lines may leave in any order among them
      order.delete();
      for (int i = 0; order.size() < 21; i++) begin
        if (!(i inside {middle})) order.push_back(i);
      end
      missed.delete();
      foreach (u_sdram.written_lines[k]) begin
        if (!((u_sdram.written_lines[k] - line) / 4 inside {middle})) missed.push_back(u_sdram.written_lines[k]);
      end
      foreach (order[k]) begin
        if (missed.size() <= k || missed[k] != line + word_t'(4 * order[k])) begin
          fail($sformatf("mask_beat: miss eviction %0d wrote line %h, expected %h", k,
                         missed.size() > k ? missed[k] : 23'h0, line + word_t'(4 * order[k])));
          break;
        end
      end
      line += 23'd400;
      void'(reference::check_image("mask_beat order image"));
    end
    set_bit_mask(ALL_ONES);
    note($sformatf("mask_beat: %0d cases", cases));
    test_order_positions(line);
    test_miss_evictions(line + 23'h10_0000);
  endtask

  // Wait until no line write has reached the memory for a while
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

  // Evictions for writes that find no room, counted as line writes at the PHY
  // With idle eviction off, partial lines written one after another from an empty buffer fill every line, and
  // each later miss evicts exactly the oldest open line. N lines therefore leave N - WCB_LINES evictions until a
  // flush, and one more miss makes exactly one more.
  task automatic test_miss_evictions(word_t line);
    int lengths[4];
    int spacing;
    int base_writes;
    int evicted;
    int expected;
    string pace;
    lengths = '{WCB_LINES + 1, WCB_LINES + 8, 100, 3 * WCB_LINES};
    write_register(REG_WCB_IDLE, 0);
    foreach (lengths[i]) begin
      spacing = i % 2;
      drain("miss evictions");
      base_writes = u_sdram.count_write;
      for (int k = 0; k < lengths[i]; k++) begin
        u_pipe.queue_write({line + word_t'(4 * k + k % 4), 3'b000}, random64(), 8'h01 << (k % 8),
                           (k == 0) ? 0 : spacing);
      end
      wait_pipe_done("miss evictions");
      wait_writes_quiet(300);
      evicted = u_sdram.count_write - base_writes;
      expected = lengths[i] - WCB_LINES;
      pace = spacing ? "one cycle apart" : "back to back";
      note($sformatf("evictions: %0d partial lines %s left %0d line writes, %0d expected", lengths[i], pace, evicted,
                     expected));
      if (evicted != expected) begin
        fail($sformatf("evictions: %0d partial lines from an empty buffer gave %0d line writes, the rules name %0d",
                       lengths[i], evicted, expected));
      end

      // Miss once more with every line taken
      u_pipe.queue_write({line + word_t'(4 * lengths[i]), 3'b000}, random64(), 8'h80);
      wait_pipe_done("miss evictions");
      wait_writes_quiet(300);
      if (u_sdram.count_write - base_writes != evicted + 1) begin
        fail($sformatf("evictions: one more miss after %0d partial lines gave %0d line writes, exactly one is due",
                       lengths[i], u_sdram.count_write - base_writes - evicted));
      end
      line += word_t'(4 * lengths[i] + 64);
    end
    drain("miss evictions");
    void'(reference::check_image("miss evictions image"));
  endtask

  // Eviction order with a line taken out at each position
  task automatic test_order_positions(word_t line);
    int capacity;
    int base_writes;
    int expected;
    int taken;
    word_t leaving;
    word_t missed[$];

    // Count the partial lines that the buffer holds before the first miss eviction, with no idle eviction
    drain("order capacity");
    base_writes = u_sdram.count_write;
    capacity = 0;
    while (capacity < 70) begin
      u_pipe.queue_write({line + word_t'(4 * capacity), 3'b000}, random64(), 8'h40);
      wait_pipe_done("order capacity");
      mem_wait(100);
      if (u_sdram.count_write != base_writes) break;
      capacity++;
    end
    note($sformatf("order: the combining buffer holds %0d lines", capacity));
    if (capacity < 32 || capacity > 64) fail($sformatf("order: %0d combining lines, 32 to 64 are allowed", capacity));
    drain("order capacity");
    line += 23'd400;

    // Fill every line, take one out by a full line or a read hit, and let misses evict the rest
    for (int position = 0; position < capacity; position++) begin
      u_sdram.written_lines.delete();
      u_sdram.record_lines = 1;
      leaving = line + word_t'(4 * position);
      for (int i = 0; i < capacity; i++) u_pipe.queue_write({line + word_t'(4 * i), 3'b000}, random64(), 8'h80);
      if (position % 2 == 0) begin
        for (int beat = 0; beat < 4; beat++) u_pipe.queue_write({leaving + word_t'(beat), 3'b000}, random64(), 8'hFF);
      end else begin
        u_pipe.queue_read({leaving, 3'b000}, 0, u_pipe.writes_queued);
      end
      for (int i = 0; i < capacity + 2; i++) begin
        u_pipe.queue_write({line + word_t'(4 * (capacity + i)), 3'b000}, random64(), 8'h80, (i == 0) ? 20 : 0);
      end
      wait_pipe_done("order position");
      drain("order position");
      u_sdram.record_lines = 0;

      missed.delete();
      foreach (u_sdram.written_lines[k]) begin
        taken = (u_sdram.written_lines[k] - line) / 4;
        if (taken < capacity && taken != position) missed.push_back(u_sdram.written_lines[k]);
      end
      expected = 0;
      foreach (missed[k]) begin
        if (expected == position) expected++;
        if (missed[k] != line + word_t'(4 * expected)) begin
          fail($sformatf("order: with line %0d taken out, miss eviction %0d wrote line %h, expected %h", position, k,
                         missed[k], line + word_t'(4 * expected)));
          break;
        end
        expected++;
      end
      if (missed.size() != capacity - 1) begin
        fail($sformatf("order: with line %0d taken out, %0d of %0d older lines were written", position, missed.size(),
                       capacity - 1));
      end
      line += word_t'(4 * (2 * capacity + 4));
      if (position % 8 == 7) note($sformatf("order: %0d positions", position + 1));
    end
    void'(reference::check_image("order image"));
  endtask

  // Refresh spacing from the end of the initialization with every register at its reset value
  // Only pipeline traffic runs, because the display and host ports need register writes. Refresh k after the
  // initialization must come within (k + postponed) intervals and the preemption latency, which over 4096
  // refreshes is the retention bound.
  task automatic test_refresh_reset_values();
    longint origin;
    longint elapsed;
    longint deadline;
    int interval;
    int postpone;
    int owed;
    int peak;
    int next;
    bit late_reported;
    bit owed_reported;

    interval = DEFAULT_REFRESH_INTERVAL;
    postpone = DEFAULT_REFRESH_POSTPONE;
    note($sformatf("refresh: spacing at the reset values, interval %0d and %0d postponed, with no register written",
                   interval, postpone));
    if ((4096 + postpone) * longint'(interval) + REFRESH_LATENCY > RETENTION_CYCLES) begin
      fail($sformatf("refresh: the reset values give a bound of %0d cycles, retention allows %0d",
                     (4096 + postpone) * longint'(interval) + REFRESH_LATENCY, RETENTION_CYCLES));
    end

    // Keep the pipeline slice busy so that refreshes are postponed
    u_pipe.region_base = SCRATCH;
    u_pipe.region_words = 16384;
    u_pipe.line_percent = 100;
    u_pipe.generate_traffic = 1;

    // Follow every refresh since the initialization against its deadline
    origin = u_sdram.mrs_cycle;
    peak = 0;
    late_reported = 0;
    owed_reported = 0;
    while (u_sdram.cycle - origin < 20 * interval) begin
      @(negedge clk_mem);
      elapsed = u_sdram.cycle - origin;
      next = u_sdram.debt_done + 1;
      deadline = longint'(next + postpone) * interval + REFRESH_LATENCY;
      if (elapsed > deadline && !late_reported) begin
        fail($sformatf("refresh: REFRESH %0d after the initialization still missing %0d cycles after it, the bound is %0d",
                       next, elapsed, deadline));
        late_reported = 1;
      end
      owed = int'(elapsed / interval) - u_sdram.debt_done;
      if (owed > peak) peak = owed;
      if (owed > postpone + 1 && !owed_reported) begin
        fail($sformatf("refresh: %0d refreshes owed %0d cycles after the initialization, at most %0d", owed, elapsed,
                       postpone + 1));
        owed_reported = 1;
      end
      if (elapsed % 5000 == 0) begin
        note($sformatf("refresh: %0d cycles after the initialization, %0d refreshes, peak owed %0d", elapsed,
                       u_sdram.debt_done, peak));
      end
    end
    u_pipe.generate_traffic = 0;
    u_pipe.line_percent = 20;
    wait_pipe_done("reset values");
    note($sformatf("refresh: %0d refreshes in %0d cycles at the reset values, peak owed %0d", u_sdram.debt_done,
                   u_sdram.cycle - origin, peak));

    // Check that no register was written, so every refresh came from the reset values
    if (u_ring.writes_sent != 0) begin
      fail($sformatf("refresh: %0d register writes before the end of the reset-value run", u_ring.writes_sent));
    end
  endtask

  // Retention at a scaled window with the interval at its lower bound, postponement at its limit, intervals below
  // the bound, and a long single-row slice
  task automatic test_refresh();
    word_t line;
    int run_cycles;
    bit [11:0] row;
    longint start;
    int slice_refreshes;
    longint responses;
    longint display_words;
    int host_reads;
    bit retention_done;

    test_refresh_reset_values();

    // Keep the bound (4096 + 8) x interval + 30 within the scaled window, as it is at full scale
    u_sdram.retention_window = RETENTION_CYCLES / retention_scale;
    note($sformatf("refresh: retention window %0d cycles with the interval at its lower bound of %0d",
                   u_sdram.retention_window, REFRESH_INTERVAL_MIN));
    if ((4096 + 8) * REFRESH_INTERVAL_MIN + REFRESH_LATENCY > u_sdram.retention_window) begin
      fail($sformatf("refresh: a retention scale of %0d leaves the window shorter than the bound at the lowest interval",
                     retention_scale));
    end
    set_refresh(REFRESH_INTERVAL_MIN, 8);
    u_sdram.restart_retention();
    u_display.ready_percent = 50;
    start_display(FRONT_BUFFER, 640, 640, 480);
    u_pipe.region_base = SCRATCH;
    u_pipe.region_words = 16384;
    u_pipe.generate_traffic = 1;
    run_cycles = int'(u_sdram.retention_window) + int'(u_sdram.retention_window / 20);
    retention_done = 0;
    host_reads = 0;
    fork
      begin
        for (int done = 0; done < run_cycles; done += 10000) begin
          responses = u_pipe.responses;
          display_words = u_display.words;
          mem_wait(10000);
          note($sformatf("refresh: %0d cycles, %0d refreshes, peak owed %0d, %0d host reads done", u_sdram.cycle,
                         u_sdram.count_refresh, u_sdram.debt_peak, host_reads));

          // Check that every port moved in each stretch of 10000 cycles
          if (u_pipe.responses == responses) fail("refresh: no pipeline read answered at the lowest interval");
          if (u_display.words == display_words) fail("refresh: no display word delivered at the lowest interval");
        end
        retention_done = 1;
      end
      while (!retention_done) begin
        host_read(TEXTURES + word_t'(4 * random_range(0, 4095)), 128);
        host_reads++;
      end
    join
    if (host_reads < 4) fail($sformatf("refresh: only %0d host reads finished at the lowest interval", host_reads));
    u_pipe.generate_traffic = 0;
    wait_pipe_done("retention");
    write_register(REG_DISP_CONTROL, 32'h0);
    u_display.stop();
    u_sdram.final_checks();
    u_sdram.retention_window = RETENTION_CYCLES;

    note("refresh: postponement at its limit with a pipeline slice of 65535 cycles");
    write_register(REG_SLICE_PIPE, 16'hFFFF);
    set_refresh(200, 8);
    u_sdram.debt_peak = 0;
    u_pipe.force_bank = 1;
    u_pipe.line_percent = 100;
    u_pipe.read_percent = 20;
    u_pipe.generate_traffic = 1;
    mem_wait(5000);
    note($sformatf("refresh: peak owed %0d with eight allowed", u_sdram.debt_peak));
    set_refresh(200, 15);
    u_sdram.debt_peak = 0;
    mem_wait(5000);
    note($sformatf("refresh: peak owed %0d with fifteen allowed", u_sdram.debt_peak));
    set_refresh(200, 2);
    u_sdram.debt_peak = 0;
    mem_wait(3000);
    note($sformatf("refresh: peak owed %0d with two allowed", u_sdram.debt_peak));
    u_pipe.generate_traffic = 0;
    u_pipe.force_bank = -1;
    u_pipe.line_percent = 20;
    wait_pipe_done("postponement");

    test_refresh_below();

    // Masked line writes cost a read and a write each, so the queue stays full and the slice never runs dry
    note("refresh: one row hit for 14000 cycles inside one slice");
    set_refresh(DEFAULT_REFRESH_INTERVAL, DEFAULT_REFRESH_POSTPONE);
    set_bit_mask(64'hFFFF_FFFF_0000_FFFF);
    row = 12'h2C5;
    start = u_sdram.cycle;
    slice_refreshes = u_sdram.count_refresh;
    while (u_sdram.cycle - start < 14000) begin
      if (u_pipe.write_queue.size() < 8) begin
        line = sdram_word(row, 2'd3, 9'(4 * random_range(0, 127)));
        for (int beat = 0; beat < 4; beat++) begin
          u_pipe.queue_write({line + word_t'(beat), 3'b000}, random64(), 8'hFF);
        end
      end
      if (u_pipe.read_queue.size() == 0 && random_range(0, 15) == 0) begin
        u_pipe.queue_read({sdram_word(row, 2'd3, 9'(random_range(0, 511))), 3'b000});
      end
      @(negedge clk_core);
    end
    note($sformatf("refresh: %0d refreshes during the single-row slice", u_sdram.count_refresh - slice_refreshes));
    wait_pipe_done("single row");
    set_bit_mask(ALL_ONES);
    write_register(REG_SLICE_PIPE, DEFAULT_SLICE_PIPE);
    drain("refresh");
    void'(reference::check_image("refresh image"));
  endtask

  // Intervals below the lower bound, with requests waiting on the pipeline and host ports
  // Such an interval may leave no room for a burst, so the run asks only that nothing is lost, that every row keeps
  // its retention, and that the waiting requests are carried out once the interval is raised again.
  task automatic test_refresh_below();
    int below[3];
    bit [31:0] words[$];
    bit [31:0] status;
    int writes;
    int answered;
    int refreshes;
    int waited;
    word_t base;

    // Take an interval that fits a refresh but no burst, one shorter than a refresh, and the smallest value
    below = '{DEFAULT_T_RP + DEFAULT_T_RFC + 5, DEFAULT_T_RP + DEFAULT_T_RFC - 1, 0};
    foreach (below[i]) begin
      note($sformatf("refresh: interval %0d, below the lower bound, with requests waiting", below[i]));
      u_sdram.debt_check = 0;
      set_refresh(below[i], 8);
      base = SCRATCH + 23'h8000 + word_t'(i * 1024);
      for (int k = 0; k < 96; k++) begin
        u_pipe.queue_write({base + word_t'(k), 3'b000}, random64(), 8'hFF);
        if (k % 4 == 3) u_pipe.queue_read({base + word_t'(random_range(0, k)), 3'b000}, 0);
      end
      words.delete();
      for (int k = 0; k < 64; k++) words.push_back(random32());
      u_host.prepare_write({base + 23'h200, 3'b000}, words);
      write_register(REG_HOST_ADDR, {base + 23'h200, 3'b000});
      write_register(REG_HOST_LENGTH, 64);
      u_host.start_write();
      write_register(REG_HOST_CONTROL, 32'h2);
      writes = u_pipe.writes_accepted;
      answered = u_pipe.responses;
      refreshes = u_sdram.count_refresh;
      mem_wait(3000);
      if (u_sdram.count_refresh - refreshes < 3000 / REFRESH_INTERVAL_MIN) begin
        fail($sformatf("refresh: %0d refreshes in 3000 cycles at interval %0d, fewer than at the lower bound",
                       u_sdram.count_refresh - refreshes, below[i]));
      end
      read_register(REG_MEM_STATUS, status);

      // Check that the owed count has stopped at its top when refreshes cannot keep up
      if (below[i] < DEFAULT_T_RP + DEFAULT_T_RFC && status[7:4] != 4'hF) begin
        fail($sformatf("refresh: MEM_STATUS shows %0d owed at interval %0d, 15 is stated", status[7:4], below[i]));
      end
      note($sformatf("refresh: in 3000 cycles at interval %0d, %0d pipeline writes taken, %0d reads answered, %0d host words, %0d owed shown",
                     below[i], u_pipe.writes_accepted - writes, u_pipe.responses - answered, u_host.write_index,
                     status[7:4]));

      // Raise the interval, then let the owed refreshes above the postponement go before checking the model again
      set_refresh(DEFAULT_REFRESH_INTERVAL, DEFAULT_REFRESH_POSTPONE);
      mem_wait(400);
      u_sdram.debt_check = 1;
      wait_pipe_done("below the lower bound");
      waited = 0;
      while (!u_host.write_done() && waited < 20000) begin
        @(negedge clk_core);
        waited++;
      end
      if (!u_host.write_done()) fail($sformatf("refresh: host write still waiting after the interval left %0d",
                                               below[i]));
      poll_status(REG_STATUS, 4, 1'b0, "host write below the bound");
    end
    drain("below the lower bound");
    void'(reference::check_image("below the lower bound"));
  endtask

  // Reads and writes to different banks back to back, and refreshes inside a clear
  task automatic test_mixed();
    word_t word;
    word_t host_word;
    int base_writes;
    note("mixed: pipeline reads of bank 0 between line writes to banks 1 to 3, host transfers to other rows");
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          word = sdram_word(12'(random_range(0, 3)), 2'(random_range(1, 3)), 9'(4 * random_range(0, 127)));
          for (int beat = 0; beat < 4; beat++) begin
            u_pipe.queue_write({word + word_t'(beat), 3'b000}, random64(), 8'hFF);
          end
          u_pipe.queue_read({sdram_word(12'(random_range(0, 3)), 2'd0, 9'(random_range(0, 511))), 3'b000},
                            random_range(0, 2));
          if (i % 2 == 0) begin
            u_pipe.queue_read({sdram_word(12'(random_range(0, 3)), 2'd0, 9'(random_range(0, 511))), 3'b000}, 0);
          end
        end
        wait_pipe_done("mixed");
      end
      for (int i = 0; i < 6; i++) begin
        host_word = sdram_word(12'(random_range(8, 15)), 2'(random_range(0, 3)), 9'(8 * random_range(0, 60)));
        host_write(host_word, random_range(8, 40));
        host_read(host_word, random_range(4, 40));
      end
    join

    note("mixed: the same with a bit mask");
    set_bit_mask(64'h0000_FFFF_FFFF_0000);
    for (int i = 0; i < 100; i++) begin
      word = sdram_word(12'(random_range(0, 3)), 2'(random_range(1, 3)), 9'(4 * random_range(0, 127)));
      for (int beat = 0; beat < 4; beat++) begin
        u_pipe.queue_write({word + word_t'(beat), 3'b000}, random64(), 8'(random32()));
      end
      u_pipe.queue_read({sdram_word(12'(random_range(0, 3)), 2'd0, 9'(random_range(0, 511))), 3'b000}, 0);
    end
    wait_pipe_done("mixed mask");
    set_bit_mask(ALL_ONES);

    // A slice of 0 or 1 cycles still carries one burst each time its turn comes
    note("mixed: slices of one, zero and one cycles for pipeline, host and display");
    write_register(REG_SLICE_PIPE, 1);
    write_register(REG_SLICE_HOST, 0);
    write_register(REG_SLICE_DISP, 1);
    u_display.ready_percent = 100;
    start_display(FRONT_BUFFER + 23'h1000, 64, 64, 8);
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          word = sdram_word(12'(random_range(4, 7)), 2'(random_range(0, 3)), 9'(4 * random_range(0, 127)));
          for (int beat = 0; beat < 4; beat++) begin
            u_pipe.queue_write({word + word_t'(beat), 3'b000}, random64(), 8'hFF);
          end
          u_pipe.queue_read({word + word_t'(random_range(0, 3)), 3'b000}, random_range(0, 2));
        end
        wait_pipe_done("mixed short slices");
      end
      begin
        host_word = sdram_word(12'h0C, 2'd2, 9'd64);
        host_write(host_word, 48);
        host_read(host_word, 48);
      end
    join
    note($sformatf("mixed: display delivered %0d words with one-cycle slices", u_display.words));
    write_register(REG_DISP_CONTROL, 32'h0);
    u_display.stop();
    write_register(REG_SLICE_PIPE, DEFAULT_SLICE_PIPE);
    write_register(REG_SLICE_HOST, DEFAULT_SLICE_HOST);
    write_register(REG_SLICE_DISP, DEFAULT_SLICE_DISP);

    // Let the words already prefetched leave before the display starts again
    core_wait(1200);

    note("mixed: a clear of eight SDRAM rows with a refresh every 53 cycles and the display running");
    u_display.ready_percent = 30;
    start_display(FRONT_BUFFER + 23'h800, 64, 64, 8);
    set_refresh(53, 0);
    clear_rectangle(sdram_word(12'h10, 2'd1, 9'd0), 512, 512, 8, random64(), 100000);
    note($sformatf("mixed: clear kept the bus busy in %0.1f%% of its cycles", u_sdram.clear_figure()));
    clear_rectangle(sdram_word(12'h20, 2'd0, 9'd5), 1000, 1100, 3, random64(), 100000);
    set_refresh(DEFAULT_REFRESH_INTERVAL, DEFAULT_REFRESH_POSTPONE);
    write_register(REG_DISP_CONTROL, 32'h0);
    u_display.stop();
    drain("mixed");

    // An empty rectangle writes nothing, and STATUS.clear still falls
    note("mixed: clears of zero width and zero height");
    base_writes = u_sdram.count_write;
    for (int shape = 0; shape < 2; shape++) begin
      write_register(REG_CLEAR_BASE, sdram_word(12'h30, 2'd3, 9'd8));
      write_register(REG_CLEAR_WIDTH, shape == 0 ? 0 : 64);
      write_register(REG_CLEAR_PITCH, 64);
      write_register(REG_CLEAR_HEIGHT, shape == 0 ? 4 : 0);
      write_register(REG_CONTROL, 32'h2);
      poll_status(REG_STATUS, 1, 1'b0, "empty clear");
      poll_status(REG_MEM_STATUS, 1, 1'b0, "empty clear");
    end
    mem_wait(200);
    if (u_sdram.count_write != base_writes) begin
      fail($sformatf("mixed: clears of empty rectangles issued %0d WRITE commands", u_sdram.count_write - base_writes));
    end
    void'(reference::check_image("mixed image"));
  endtask

  // Host transfers, then host reads during a clear with the display running
  task automatic host_write(word_t base, int length);
    bit [31:0] words[$];
    int waited;
    for (int i = 0; i < length; i++) words.push_back(random32());
    u_host.prepare_write({base, 3'b000}, words);
    write_register(REG_HOST_ADDR, {base, 3'b000});
    write_register(REG_HOST_LENGTH, length);
    u_host.start_write();
    write_register(REG_HOST_CONTROL, 32'h2);
    waited = 0;
    while (!u_host.write_done() && waited < 40000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!u_host.write_done()) fail($sformatf("host write of %0d words stalled at word %0d", length,
                                             u_host.write_index));
    poll_status(REG_STATUS, 4, 1'b0, "host write");
  endtask

  task automatic host_read(word_t base, int length);
    int waited;
    u_host.expect_read({base, 3'b000}, length);
    write_register(REG_HOST_ADDR, {base, 3'b000});
    write_register(REG_HOST_LENGTH, length);
    write_register(REG_HOST_CONTROL, 32'h3);
    waited = 0;
    while (!u_host.read_done() && waited < 100000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!u_host.read_done()) fail($sformatf("host read of %0d words stalled at word %0d", length, u_host.read_index));
    core_wait(20);
    poll_status(REG_STATUS, 4, 1'b0, "host read");
  endtask

  task automatic test_host();
    int lengths[$];
    word_t base;
    real clear_pct;
    bit clear_done;
    lengths = '{1, 2, 7, 8, 9, 16, 31, 64, 100, 257};
    base = SCRATCH;
    note("host: writes of several lengths, then reads");
    foreach (lengths[i]) begin
      host_write(base + word_t'(64 * i), lengths[i]);
    end
    foreach (lengths[i]) begin
      u_host.rd_ready_percent = random_range(30, 100);
      host_read(base + word_t'(64 * i), lengths[i]);
    end
    host_read(base + 23'd4, 13);
    drain("host");
    for (int i = 0; i < 64; i++) begin
      u_pipe.queue_read({base + word_t'(random_range(0, 64 * 10 - 1)), 3'b000}, random_range(0, 2));
    end
    wait_pipe_done("host readback");
    void'(reference::check_image("host image"));

    note("host: slow host reads during a clear of 640 x 120 words with the display at its own rate");
    u_display.ready_period = 4;
    start_display(FRONT_BUFFER, 640, 640, 480);
    core_wait(400);
    u_display.count_underflow = 1;
    u_host.rd_ready_percent = 30;
    clear_done = 0;
    fork
      begin
        clear_rectangle(BACK_BUFFER, 640, 640, 120, random64(), 400000);
        clear_done = 1;
      end
      begin
        while (!clear_done) begin
          host_read(TEXTURES + word_t'(4 * random_range(0, 4095)), 2048);
        end
      end
    join
    clear_pct = u_sdram.clear_figure();
    $display("FIGURE host_clear_bus_pct %0.2f", clear_pct);
    $display("FIGURE display_underflow_cycles %0d", u_display.underflow_cycles);
    if (clear_pct < 85.0) fail($sformatf("host: clear kept the bus busy in only %0.2f%% of its cycles", clear_pct));
    if (u_display.underflow_cycles != 0) fail($sformatf("host: display underflow in %0d cycles",
                                                        u_display.underflow_cycles));
    drain("host clear");
    void'(reference::check_image("host clear image"));
  endtask

  // Outputs of each fast domain, compared between scan_clk pulses
  function automatic logic [21:0] memory_outputs();
    return {dfi_cke, dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_bank, dfi_address, dfi_wrdata_en, dfi_rddata_en};
  endfunction

  function automatic logic [5:0] core_outputs();
    return {pipe_wr_ready, pipe_rd_ready, pipe_rdata_valid, host_wr_ready, host_rd_valid, disp_valid};
  endfunction

  task automatic set_monitors(bit on);
    checks_on = on;
    u_sdram.enabled = on;
    u_ring.enabled = on;
    u_pipe.enabled = on;
    u_display.enabled = on;
    u_host.enabled = on;
  endtask

  task automatic pulse_scan_clock(int count, inout int memory_changes, inout int core_changes);
    logic [21:0] memory_last;
    logic [5:0] core_last;
    for (int i = 0; i < count; i++) begin
      memory_last = memory_outputs();
      core_last = core_outputs();
      scan_in = (i % 2 == 0) ? 8'h55 : 8'hAA;
      #25.0;
      scan_clk = 1;
      #25.0;
      scan_clk = 0;
      if (memory_outputs() !== memory_last) memory_changes++;
      if (core_outputs() !== core_last) core_changes++;
    end
  endtask

  // Test modes entered from reset, so that the memory domain is busy with its initialization throughout.
  // The checks ask only for held and moving outputs, because scan chains replace the function in a netlist.
  task automatic test_scan_clocking();
    logic [21:0] memory_last;
    logic [5:0] core_last;
    int memory_changes;
    int core_changes;
    int held_changes;

    note("scan: shift mode entered with the core and memory domains in reset");
    set_monitors(0);
    rst_core_n = 0;
    rst_mem_n = 0;
    mem_wait(4);
    scan_in = 8'h00;
    scan_domain = 1;
    #(mem_period / 3.0);
    scan_mode = 1;
    scan_en = 1;

    // Hold scan_clk low once both functional gates have closed
    mem_wait(20);
    memory_last = memory_outputs();
    core_last = core_outputs();
    held_changes = 0;
    for (int i = 0; i < 40; i++) begin
      mem_wait(1);
      if (memory_outputs() !== memory_last || core_outputs() !== core_last) held_changes++;
      memory_last = memory_outputs();
      core_last = core_outputs();
    end
    if (held_changes != 0) begin
      fail($sformatf("scan: outputs changed in %0d memory cycles with scan_clk held low in shift mode", held_changes));
    end

    // Capture in each fast domain, which moves its outputs at two edges at most while the other domain holds
    for (int domain = 1; domain >= 0; domain--) begin
      memory_changes = 0;
      core_changes = 0;
      pulse_scan_clock(4, memory_changes, core_changes);
      scan_domain = domain[0];
      mem_wait(6);
      core_wait(6);
      memory_last = memory_outputs();
      core_last = core_outputs();
      memory_changes = 0;
      core_changes = 0;
      scan_en = 0;
      fork
        repeat (30) begin
          mem_wait(1);
          if (memory_outputs() !== memory_last) memory_changes++;
          memory_last = memory_outputs();
        end
        repeat (22) begin
          core_wait(1);
          if (core_outputs() !== core_last) core_changes++;
          core_last = core_outputs();
        end
      join
      note($sformatf("scan: capture in the %s domain moved the PHY outputs %0d times and the core outputs %0d times",
                     domain ? string'("memory") : string'("core"), memory_changes, core_changes));
      if ((domain ? memory_changes : core_changes) > 2) fail("scan: more than two capture pulses in the selected domain");
      if ((domain ? core_changes : memory_changes) != 0) fail("scan: the domain not selected moved during a capture");
      #25.0;
      scan_en = 1;
    end

    // Pulse scan_clk with alternating scan data until the memory is initialized and the core ports open
    memory_changes = 0;
    core_changes = 0;
    pulse_scan_clock(400, memory_changes, core_changes);
    note($sformatf("scan: %0d of 400 scan_clk pulses moved the PHY outputs, %0d moved the core port outputs",
                   memory_changes, core_changes));
    if (memory_changes == 0) fail("scan: the PHY outputs never moved while scan_clk pulsed in shift mode");
    if (core_changes == 0) fail("scan: the core port outputs never moved while scan_clk pulsed in shift mode");

    // Leave test mode with scan_clk low, then bring the memory up again
    #25.0;
    scan_en = 0;
    scan_mode = 0;
    scan_domain = 0;
    scan_in = 8'h00;
    mem_wait(8);
    reset_timing_model();
    power_up();
    note("scan: functional mode restored");
  endtask

  // Scan clocking, then traffic in functional mode
  task automatic test_scan();
    test_scan_clocking();
    note("scan: memory traffic after the test modes");
    for (int i = 0; i < 64; i++) begin
      u_pipe.queue_write({SCRATCH + word_t'(i), 3'b000}, random64(), 8'hFF);
      u_pipe.queue_read({SCRATCH + word_t'(63 - i), 3'b000}, 1);
    end
    drain("scan");
    void'(reference::check_image("scan image"));
  endtask

  // Register ring behaviour
  typedef struct {
    bit [7:0] address;
    bit [31:0] reset;
    bit [31:0] mask;
  } register_t;

  task automatic test_ring();
    register_t registers[$];
    bit [31:0] value;
    bit [31:0] posted;
    bit [31:0] junk;
    bit [31:0] unused;
    int status;
    int second_status;
    int refusals;
    bit [31:0] width_value;
    bit [31:0] patterns[2];
    bit [31:0] distinct[$];
    bit [7:0] target;
    bit [7:0] unmapped[$];
    bit [7:0] unused_words[$];
    bit [31:0] saved_words[$];

    registers = '{
      '{REG_SLICE_PIPE, DEFAULT_SLICE_PIPE, 32'hFFFF},
      '{REG_SLICE_HOST, DEFAULT_SLICE_HOST, 32'hFFFF},
      '{REG_SLICE_DISP, DEFAULT_SLICE_DISP, 32'hFFFF},
      '{REG_T_RCD, DEFAULT_T_RCD, 32'hF},
      '{REG_T_RP, DEFAULT_T_RP, 32'hF},
      '{REG_T_RAS, DEFAULT_T_RAS, 32'h1F},
      '{REG_T_WR, DEFAULT_T_WR, 32'hF},
      '{REG_T_RFC, DEFAULT_T_RFC, 32'h1F},
      '{REG_T_RRD, DEFAULT_T_RRD, 32'hF},
      '{REG_T_RC, DEFAULT_T_RC, 32'h1F},
      '{REG_T_MRD, DEFAULT_T_MRD, 32'hF},
      '{REG_CAS_LATENCY, DEFAULT_CAS_LATENCY, 32'h3},
      '{REG_REFRESH_INTERVAL, DEFAULT_REFRESH_INTERVAL, 32'hFFFF},
      '{REG_REFRESH_POSTPONE, DEFAULT_REFRESH_POSTPONE, 32'hF},
      '{REG_ROW_OPEN_LIMIT, DEFAULT_ROW_OPEN_LIMIT, 32'hFFFF},
      '{REG_CLEAR_BASE, 0, 32'h7F_FFFF},
      '{REG_CLEAR_WIDTH, 0, 32'hFFFF},
      '{REG_CLEAR_PITCH, 0, 32'hFFFF},
      '{REG_CLEAR_HEIGHT, 0, 32'hFFFF},
      '{REG_CLEAR_COLOR_LO, 0, 32'hFFFF_FFFF},
      '{REG_CLEAR_COLOR_HI, 0, 32'hFFFF_FFFF},
      '{REG_BIT_MASK_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF},
      '{REG_WCB_IDLE, DEFAULT_WCB_IDLE, 32'hFFFF},
      '{REG_DISP_BASE, 0, 32'h7F_FFFC},
      '{REG_DISP_PITCH, DEFAULT_DISP_PITCH, 32'hFFFC},
      '{REG_DISP_WIDTH, DEFAULT_DISP_WIDTH, 32'hFFFC},
      '{REG_DISP_HEIGHT, DEFAULT_DISP_HEIGHT, 32'hFFFF},
      '{REG_DISP_CONTROL, 0, 32'h1},
      '{REG_HOST_ADDR, 0, 32'h3FF_FFE0},
      '{REG_HOST_LENGTH, 0, 32'hFFFF}
    };

    note("ring: reset values");
    foreach (registers[i]) expect_register(registers[i].address, registers[i].reset, "reset value");
    expect_register(REG_BIT_MASK_HI, 32'hFFFF_FFFF, "reset value");
    expect_register(REG_HOST_CONTROL, 32'h0, "reset value");
    read_register(REG_MEM_STATUS, value);
    if (value[1:0] !== 2'b01) fail($sformatf("ring: MEM_STATUS reads %h, expected initialized and no clear", value));
    read_register(REG_STATUS, value);
    if (value[4:0] !== 5'b00100) fail($sformatf("ring: STATUS reads %h, expected only memory ready", value));

    note("ring: writes with unused bits set read back their fields");
    foreach (registers[i]) begin
      if (registers[i].address == REG_CAS_LATENCY || registers[i].address == REG_DISP_CONTROL) continue;
      junk = random32();
      if (registers[i].address >= REG_SLICE_PIPE && registers[i].address <= REG_ROW_OPEN_LIMIT) begin
        junk = (junk & ~registers[i].mask) | (registers[i].reset + 32'd1);
      end
      write_register(registers[i].address, junk);
      expect_register(registers[i].address, junk & registers[i].mask, "field width");
      write_register(registers[i].address, registers[i].reset);
    end
    u_ring.sync();

    note("ring: alternating bit patterns in every read-write field");
    patterns = '{32'h5555_5555, 32'hAAAA_AAAA};
    foreach (registers[i]) begin
      if (registers[i].address == REG_CAS_LATENCY || registers[i].address == REG_DISP_CONTROL) continue;
      foreach (patterns[k]) begin
        if (registers[i].address == REG_REFRESH_INTERVAL) begin
          set_refresh(patterns[k] & registers[i].mask, DEFAULT_REFRESH_POSTPONE);
        end else begin
          write_register(registers[i].address, patterns[k]);
        end
        expect_register(registers[i].address, patterns[k] & registers[i].mask, "bit pattern");
      end
      if (registers[i].address == REG_REFRESH_INTERVAL) begin
        set_refresh(DEFAULT_REFRESH_INTERVAL, DEFAULT_REFRESH_POSTPONE);
      end else begin
        write_register(registers[i].address, registers[i].reset);
      end
    end
    foreach (patterns[k]) begin
      write_register(REG_BIT_MASK_HI, patterns[k]);
      expect_register(REG_BIT_MASK_HI, patterns[k], "bit pattern");
    end
    write_register(REG_BIT_MASK_LO, 32'hFFFF_FFFF);
    write_register(REG_BIT_MASK_HI, 32'hFFFF_FFFF);
    u_ring.sync();

    note("ring: every register keeps its value while the others are written");
    distinct.delete();
    foreach (registers[i]) begin
      case (registers[i].address)
        REG_CAS_LATENCY, REG_DISP_CONTROL, REG_REFRESH_INTERVAL, REG_REFRESH_POSTPONE: begin
          distinct.push_back(registers[i].reset);
          continue;
        end
        REG_T_RCD, REG_T_RP, REG_T_RAS, REG_T_WR, REG_T_RFC, REG_T_RRD, REG_T_RC, REG_T_MRD: begin
          distinct.push_back(registers[i].reset + 1 + i % 3);
        end
        REG_SLICE_PIPE, REG_SLICE_HOST, REG_SLICE_DISP, REG_ROW_OPEN_LIMIT: begin
          distinct.push_back(registers[i].reset + 32'(random_range(1, 999)));
        end
        default: distinct.push_back(random32() & registers[i].mask);
      endcase
      write_register(registers[i].address, distinct[i]);
    end
    write_register(REG_BIT_MASK_HI, 32'h0123_4567);

    // Write them again in reverse order, so that every register sees writes to the others after its own
    for (int i = registers.size() - 1; i >= 0; i--) write_register(registers[i].address, distinct[i]);
    foreach (registers[i]) expect_register(registers[i].address, distinct[i], "values of all registers");
    expect_register(REG_BIT_MASK_HI, 32'h0123_4567, "values of all registers");
    foreach (registers[i]) begin
      if (distinct[i] != registers[i].reset) write_register(registers[i].address, registers[i].reset);
    end
    write_register(REG_BIT_MASK_HI, 32'hFFFF_FFFF);
    // Read each register three times, since a read must not write the register it reads
    foreach (registers[i]) begin
      expect_register(registers[i].address, registers[i].reset, "restored values");
      expect_register(registers[i].address, registers[i].reset, "restored values read again");
    end
    u_ring.sync();

    note("ring: posted reads return the previous read");
    write_register(REG_CLEAR_COLOR_LO, 32'h1234_5678);
    write_register(REG_CLEAR_COLOR_HI, 32'h9ABC_DEF0);
    u_ring.read_posted(REG_CLEAR_COLOR_LO, unused);
    u_ring.read_posted(REG_CLEAR_COLOR_HI, posted);
    if (posted !== 32'h1234_5678) fail($sformatf("ring: posted read returned %h, expected 12345678", posted));
    u_ring.read_posted(REG_SLICE_PIPE, posted);
    if (posted !== 32'h9ABC_DEF0) fail($sformatf("ring: posted read returned %h, expected 9abcdef0", posted));
    u_ring.read_posted(REG_CLEAR_COLOR_LO, posted);
    if (posted !== DEFAULT_SLICE_PIPE) fail($sformatf("ring: posted read returned %h, expected the slice", posted));

    note("ring: unmapped addresses read 0 and take no writes");
    unmapped = '{8'h4F, 8'h57, 8'h7F, 8'h85, 8'h8D, 8'h93, 8'hBF, 8'hC0, 8'hD5, 8'hFF};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped");
    end
    expect_register(REG_CLEAR_COLOR_LO, 32'h1234_5678, "after unmapped writes");

    note("ring: a frame right behind an accepted one is refused and has no effect");
    refusals = 0;
    for (int i = 0; i < 6; i++) begin
      target = (i % 2 == 0) ? REG_CLEAR_WIDTH : REG_DISP_PITCH;
      u_ring.send_pair(RING_OP_WRITE, target, 32'd100 + 4 * i, 32'd200 + 4 * i, status, second_status, unused);
      if (status != FRAME_DONE) fail("ring: first frame of a pair not accepted");
      if (second_status == FRAME_REFUSED) begin
        refusals++;
        expect_register(target, 32'd100 + 4 * i, "refused write");
        if (i % 2 == 0) width_value = 32'd100 + 4 * i;
      end else begin
        expect_register(target, 32'd200 + 4 * i, "write one idle cycle behind another");
        if (i % 2 == 0) width_value = 32'd200 + 4 * i;
      end
    end
    u_ring.send_pair(RING_OP_READ, REG_CLEAR_WIDTH, 32'h0, 32'hCAFE_F00D, status, second_status, posted);
    if (second_status == FRAME_REFUSED) begin
      refusals++;
      if (posted !== 32'hCAFE_F00D) fail("ring: a refused read frame was changed");
    end
    u_ring.read_posted(REG_SLICE_DISP, posted);
    if (posted !== width_value) begin
      fail($sformatf("ring: posted read after a read pair returned %h, expected %h", posted, width_value));
    end
    note($sformatf("ring: %0d of 7 frames one idle cycle behind an access refused", refusals));
    if (refusals == 0) fail("ring: no frame was refused, so the refusal path went untested");

    note("ring: frames for other nodes pass unchanged, also behind a pending access");
    for (int i = 0; i < 8; i++) begin
      write_register(REG_CLEAR_HEIGHT, 32'd7 + i);
      u_ring.send(2'(random_range(1, 3)), (i % 2 == 0) ? 6'h15 : 6'h2B, REG_CLEAR_HEIGHT, random32(), status,
                  unused);
      if (status != FRAME_DONE) fail("ring: frame for another node not forwarded unchanged");
      u_ring.send(RING_OP_READ, 6'(random_range(0, 41)), 8'(random32()), random32(), status, unused);
      expect_register(REG_CLEAR_HEIGHT, 32'd7 + i, "frames for other nodes");
    end
    u_ring.send(RING_OP_NONE, NODE_ID, REG_CLEAR_HEIGHT, 32'd99, status, unused);
    if (status != FRAME_DONE) fail("ring: frame with no operation changed");
    expect_register(REG_CLEAR_HEIGHT, 32'd14, "frame with no operation");

    note("ring: microcode words read and written back");
    for (int i = 0; i < 64; i++) begin
      read_register(8'(i), value);
      if (value[31:16] !== 16'h0) fail($sformatf("ring: microcode word %0d reads %h", i, value));
      write_register(8'(i), {16'hFFFF, value[15:0]});
      expect_register(8'(i), {16'h0, value[15:0]}, "microcode");
    end

    // Variation 3 is never selected, so its words can take any value while the memory runs
    note("ring: unused microcode variation holds NOPs and keeps distinct words");
    unused_words.delete();
    for (int i = 0; i < 64; i++) begin
      if (i[3:2] == 2'd3) unused_words.push_back(8'(i));
    end
    foreach (unused_words[k]) begin
      read_register(unused_words[k], value);
      if (value[3:0] !== 4'b0111) begin
        fail($sformatf("ring: unused microcode word %0d reads %h, not a NOP", unused_words[k], value));
      end
      saved_words.push_back(value);
      write_register(unused_words[k], 32'(16'h5A00 + 16'(unused_words[k])));
    end
    foreach (unused_words[k]) begin
      expect_register(unused_words[k], 32'(16'h5A00 + 16'(unused_words[k])), "distinct microcode words");
    end
    foreach (unused_words[k]) write_register(unused_words[k], saved_words[k]);

    // Owed refreshes are carried out at once while no slice has a request, so the idle ring run owes at most one
    if (u_sdram.debt_peak > 1) fail($sformatf("ring: %0d refreshes owed while the memory was idle", u_sdram.debt_peak));

    test_ring_lengths();

    note("ring: memory traffic after the register tests");
    for (int i = 0; i < 64; i++) begin
      u_pipe.queue_write({SCRATCH + word_t'(i), 3'b000}, random64(), 8'hFF);
      u_pipe.queue_read({SCRATCH + word_t'(63 - i), 3'b000}, 1);
    end
    drain("ring");
    void'(reference::check_image("ring image"));
  endtask

  // Bytes of a frame, with more bytes after the sixth
  function automatic void frame_bytes(output bit [7:0] bytes[$], input bit [1:0] op, input bit [7:0] register,
                                      input bit [31:0] data, input int length);
    bytes = '{{op, NODE_ID}, register, data[31:24], data[23:16], data[15:8], data[7:0]};
    while (bytes.size() > length) void'(bytes.pop_back());
    while (bytes.size() < length) bytes.push_back(8'(random32()));
  endfunction

  // Runs of valid bytes shorter and longer than a frame
  task automatic test_ring_lengths();
    bit [7:0] bytes[$];
    bit [7:0] extra[$];
    bit [31:0] kept;
    bit [31:0] fresh;
    bit [31:0] posted;
    bit [31:0] value;
    int status;
    int first_status;

    note("ring: runs of one to five bytes start no access and leave the next frame alone");
    for (int length = 1; length <= 5; length++) begin
      kept = 32'h100 + 32'(length);
      write_register(REG_CLEAR_WIDTH, kept);
      u_ring.sync();
      fresh = 32'h200 + 32'(length);
      frame_bytes(extra, RING_OP_WRITE, REG_CLEAR_WIDTH, fresh, length);

      // Send a whole frame one idle cycle behind the short one
      frame_bytes(bytes, RING_OP_WRITE, REG_CLEAR_HEIGHT, 32'h300 + 32'(length), 6);
      u_ring.send_run_then(extra, bytes, first_status, status);
      if (first_status != FRAME_LOST) fail($sformatf("ring: a run of %0d bytes was taken as a whole frame", length));
      if (status != FRAME_DONE) fail($sformatf("ring: the frame after a run of %0d bytes was not accepted", length));
      expect_register(REG_CLEAR_WIDTH, kept, $sformatf("write cut to %0d bytes", length));
      expect_register(REG_CLEAR_HEIGHT, 32'h300 + 32'(length), $sformatf("frame after a run of %0d bytes", length));

      // Check that a short read starts no read, so the posted value stays that of the last whole read
      write_register(REG_CLEAR_COLOR_HI, 32'hC0DE_0000 + 32'(length));
      u_ring.read_posted(REG_CLEAR_COLOR_HI, value);
      frame_bytes(bytes, RING_OP_READ, REG_SLICE_HOST, 32'h0, length);
      u_ring.send_run(bytes, status, value);
      u_ring.read_posted(REG_SLICE_DISP, posted);
      if (posted !== 32'hC0DE_0000 + 32'(length)) begin
        fail($sformatf("ring: a read cut to %0d bytes changed the posted value to %h", length, posted));
      end
    end

    note("ring: runs of seven to fourteen bytes act as their first six and pass the rest unchanged");
    write_register(REG_CLEAR_HEIGHT, 32'h55);
    u_ring.sync();
    for (int length = 7; length <= 14; length++) begin
      fresh = 32'h400 + 32'(length);

      // Follow the write with a frame for this node in the same run, which must not act
      frame_bytes(bytes, RING_OP_WRITE, REG_CLEAR_WIDTH, fresh, 6);
      frame_bytes(extra, RING_OP_WRITE, REG_CLEAR_HEIGHT, 32'h66, length - 6);
      foreach (extra[k]) bytes.push_back(extra[k]);
      u_ring.sync();
      u_ring.send_run(bytes, status, value);
      if (status != FRAME_DONE) begin
        fail($sformatf("ring: a run of %0d bytes was not accepted as a write (outcome %0d)", length, status));
      end
      u_ring.sync();
      expect_register(REG_CLEAR_WIDTH, fresh, $sformatf("write in a run of %0d bytes", length));
      expect_register(REG_CLEAR_HEIGHT, 32'h55, $sformatf("frame inside a run of %0d bytes", length));

      // Read in a long run, then collect its value
      frame_bytes(bytes, RING_OP_READ, REG_CLEAR_WIDTH, random32(), length);
      u_ring.sync();
      u_ring.send_run(bytes, status, value);
      if (status != FRAME_DONE) begin
        fail($sformatf("ring: a run of %0d bytes was not accepted as a read (outcome %0d)", length, status));
      end
      u_ring.read_posted(REG_SLICE_DISP, posted);
      if (posted !== fresh) fail($sformatf("ring: a read in a run of %0d bytes posted %h, expected %h", length, posted,
                                           fresh));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("retention_scale=%d", retention_scale));
    case (test)
      "workload": watchdog_ns = 9_000_000.0;
      "refresh": watchdog_ns = 3_000_000.0;
      "host": watchdog_ns = 4_000_000.0;
      default: watchdog_ns = 2_000_000.0;
    endcase
    if (test == "refresh" && retention_scale == 1) retention_scale = RETENTION_SCALE;
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test, seed, core_period));
    power_up();
    case (test)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_mem": test_reset_mem();
      "reset_ring": test_reset_ring();
      "collide": test_collide();
      "banks": test_banks();
      "mask_beat": test_mask_beat();
      "refresh": test_refresh();
      "mixed": test_mixed();
      "host": test_host();
      "ring": test_ring();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
