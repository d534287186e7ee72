// Slice share beside a saturating display

`timescale 1ns/1ps

module fbc_slice_share_tb;

  import fbc_pkg::*;
  import fbc_tb_pkg::*;

  // Slice counts that the bench writes, the reset values
  localparam int SLICE_PIPE = DEFAULT_SLICE_PIPE;
  localparam int SLICE_HOST = DEFAULT_SLICE_HOST;
  localparam int SLICE_DISP = DEFAULT_SLICE_DISP;

  // A slice may run 20 cycles past its count to reach a burst boundary
  localparam int BOUNDARY_OVERRUN = 20;

  // A pipeline or host slice may first finish a staged line, four beats of up to 12 cycles each and two to accept it
  localparam int LINE_FINISH = 54;

  // Part of the share that a rate beside the display must reach
  // A window holds only three to five rounds, and the part rounds at its ends, refresh and the row turns at
  // each slice change can take a tenth of it.
  localparam real SHARE_FRACTION = 0.8;

  // Slice counts of case e
  // A pipeline slice of one cycle after a display slice often finds the command queue full of reads. It then
  // ends with its last line still waiting for the queue and the next one staged, so both buffers wait for its
  // next slice, and a host slice started then could only idle to its count.
  localparam int HELD_SLICE_PIPE = 1;
  localparam int HELD_SLICE_HOST = 64;
  localparam int HELD_SLICE_DISP = 32;

  // Longest stretch without a command that case e allows, in memory cycles
  // A host slice that starts with no buffer to stage into leaves the bus idle for most of its count, while a
  // refresh or a row turn idles it for a dozen cycles at most.
  localparam int IDLE_BAR = HELD_SLICE_HOST / 2;

  // Overrun allowance of a round beside the display, in memory cycles
  // Each of the three slices may pass its count by a burst, the other writer's slice may first finish a line,
  // nine refreshes can come back to back (T_RP + 9 x T_RFC), and each of the two choices in a round may wait
  // the credit grace.
  localparam int REFRESH_RUN = 65;
  localparam int CREDIT_GRACE = 12;
  localparam int ROUND_ALLOWANCE = 3 * BOUNDARY_OVERRUN + LINE_FINISH + REFRESH_RUN + 2 * CREDIT_GRACE;

  // Display wait of the Display slices section
  localparam int DISPLAY_FIRST_WORD = 20;

  // Short slice counts of case f, and the lines that the short-sliced source writes
  localparam int SHORT_SLICES[3] = '{1, 4, 8};
  localparam int SHORT_LINES = 6;
  localparam int MIRROR_HOST_LINES = 128;

  // Host lines of cases g and h, and the host stall of case h
  // The host stops three words into its fourth line, so one line buffer can hold a part line of the host.
  localparam int TURN_HOST_LINES = 96;
  localparam int STALL_HOST_LINES = 12;
  localparam int STALL_WORD = 3 * 8 + 3;
  localparam int STALL_CORE_CYCLES = 3000;

  // Longest stretch without a command that case h allows, in memory cycles
  // A host slice whose head line has stopped in mid-line idles to its count and then waits the credit grace
  // for a beat. A pipeline slice chosen for a line write that can find no buffer idles to its own count.
  localparam int STALL_IDLE_BAR = DEFAULT_SLICE_HOST + CREDIT_GRACE + BOUNDARY_OVERRUN;

  // Pipeline reads of case g, one after every two line writes, to the upper half of the pipeline area
  localparam int TURN_READ_EVERY = 2;

  // Longest wait for a take in cases f to h, in core cycles, which is several rounds and more than the stall
  localparam int ROUND_STALL_LIMIT = 6000;

  // Area of the pipeline streams of cases f to h, which write each line once
  // A full line can stay in the combining buffer long after it is filled, so a stream that wrapped over its
  // area would join its writes to such a line and give fewer line WRITEs than lines.
  localparam bit [25:0] ROUND_BASE = 26'h308_0000;
  localparam int ROUND_LINES = 2048;

  // Display frame, words taken in every core cycle
  localparam word_t DISPLAY_BASE = 23'h10_0000;
  localparam int DISPLAY_WIDTH = 4;
  localparam int DISPLAY_PITCH = 16;
  localparam int DISPLAY_HEIGHT = 2;
  localparam int DISPLAY_SETTLE = 2000;

  // Streams of 256 lines each
  localparam int STREAM_LINES = 256;
  localparam bit [25:0] PIPE_BASE = 26'h302_0000;
  localparam bit [25:0] HOST_BASE = 26'h304_0000;

  // Register bits used here
  localparam int MEMORY_READY_BIT = 2;
  localparam int FLUSH_BUSY_BIT = 3;
  localparam int HOST_BUSY_BIT = 4;

  // Longest wait for a take before a stream is called stalled, in core cycles
  localparam int STALL_LIMIT = 20000;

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

  // Pipeline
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
    .pipe_rdata_ready(1'b1),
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
  // Cases a to e take about 0.56 ms when every source keeps its share and about 1.9 ms when every slice
  // beside the display ends at a waiting line write. Cases f to h add about 0.5 ms, and up to 0.6 ms more
  // when their streams run into the stall limit, so 5 ms leaves room for slower runs.
  initial begin
    #1;
    #(5_000_000.0);
    fail("watchdog: slice share test still running after 5000000 ns");
    $display("BENCH FAIL: watchdog after 5000000 ns");
    $fatal(1, "watchdog");
  end

  // Cases that failed, for the verdict line
  string failed_cases[$];
  string first_failure = "";

  function automatic void check_fail(string message);
    if (first_failure == "") first_failure = message;
    fail(message);
  endfunction

  // Memory cycles, counted at the falling edge
  longint mem_cycle = 0;

  always @(negedge clk_mem) mem_cycle++;

  // Pipeline stream settings and state
  int pipe_total = 0;
  int pipe_per_line = 1;
  bit [7:0] pipe_enables = 8'hFF;
  value_t pipe_values[];
  bit pipe_streaming = 0;
  bit pipe_done = 0;
  bit pipe_stalled = 0;
  int pipe_taken = 0;
  int pipe_since_take = 0;
  int pipe_stall_limit = STALL_LIMIT;
  longint pipe_close = 0;

  // Area of the stream, and a stop at the first take after pipe_stop
  bit [25:0] pipe_base = PIPE_BASE;
  int pipe_area_lines = STREAM_LINES;
  bit pipe_stop = 0;

  // Pipeline reads among the writes, after every pipe_read_every lines
  int pipe_read_every = 0;
  int pipe_reads_taken = 0;
  value_t pipe_read_expected[$];
  int pipe_read_responses = 0;
  int pipe_read_wrong = 0;

  function automatic word_t pipe_word(int index);
    return word_t'(pipe_base[25:3]) + word_t'(index / pipe_per_line * 4 + index % pipe_per_line);
  endfunction

  // Reads go to the area of cases a to d, which the streams of cases f to h leave alone
  function automatic word_t pipe_read_word(int index);
    return word_t'(PIPE_BASE[25:3]) + word_t'(index % STREAM_LINES * 4 + index % 4);
  endfunction

  function automatic void offer(int index);
    pipe_wr_addr <= {pipe_word(index), 3'b000};
    pipe_wr_data <= pipe_values[index];
    pipe_wr_be <= pipe_enables;
  endfunction

  // Count takes and note the memory cycle of the last
  always @(posedge clk_core) begin
    if (pipe_streaming && !pipe_done && pipe_wr_valid === 1'b1) begin
      if (pipe_wr_ready === 1'b1) begin
        pipe_taken++;
        pipe_since_take = 0;
        if (pipe_taken == pipe_total || pipe_stop) begin
          pipe_wr_valid <= 1'b0;
          pipe_done = 1;
          pipe_close = mem_cycle;
        end else if (pipe_read_every != 0 && pipe_taken % (pipe_per_line * pipe_read_every) == 0) begin
          pipe_wr_valid <= 1'b0;
          pipe_rd_addr <= {pipe_read_word(pipe_reads_taken), 3'b000};
          pipe_rd_valid <= 1'b1;
        end else begin
          offer(pipe_taken);
        end
      end else begin
        pipe_since_take++;
        if (pipe_since_take >= pipe_stall_limit) pipe_stalled = 1;
      end
    end else if (pipe_streaming && !pipe_done && pipe_rd_valid === 1'b1) begin
      if (pipe_rd_ready === 1'b1) begin
        pipe_read_expected.push_back(device_peek(pipe_read_word(pipe_reads_taken)));
        pipe_reads_taken++;
        pipe_since_take = 0;
        pipe_rd_valid <= 1'b0;
        if (pipe_stop) begin
          pipe_done = 1;
          pipe_close = mem_cycle;
        end else begin
          offer(pipe_taken);
          pipe_wr_valid <= 1'b1;
        end
      end else begin
        pipe_since_take++;
        if (pipe_since_take >= pipe_stall_limit) pipe_stalled = 1;
      end
    end
  end

  // Check read responses in request order against memory as it stood at the request
  always @(posedge clk_core) begin
    if (pipe_rdata_valid === 1'b1) begin
      pipe_read_responses++;
      if (pipe_read_expected.size() == 0) begin
        check_fail($sformatf("pipeline read response %h with no read outstanding", pipe_rdata));
      end else if (pipe_rdata !== pipe_read_expected.pop_front()) begin
        pipe_read_wrong++;
      end
    end
  end

  // Host stream state
  int host_total = 0;
  bit [31:0] host_words[$];
  bit host_streaming = 0;
  bit host_done = 0;
  bit host_stalled = 0;
  int host_seen = 0;
  int host_since_take = 0;
  int host_stall_limit = STALL_LIMIT;
  longint host_close = 0;

  // Keep the host model's transfer open while it holds its words back
  bit host_hold = 0;

  always @(posedge clk_core) begin
    if (host_hold) u_host.start_write();
  end

  always @(negedge clk_core) begin
    if (host_streaming && !host_done) begin
      if (u_host.write_index != host_seen) begin
        host_seen = u_host.write_index;
        host_since_take = 0;
        if (host_seen >= host_total) begin
          host_done = 1;
          host_close = mem_cycle;
        end
      end else begin
        host_since_take++;
        if (host_since_take >= host_stall_limit) host_stalled = 1;
      end
    end
  end

  // Line WRITEs at the PHY port, sorted by the stream area they hit
  longint pipe_writes[$];
  longint host_writes[$];
  int other_writes = 0;

  function automatic bit in_area(word_t word, bit [25:0] base);
    return word >= base[25:3] && word < base[25:3] + word_t'(4 * STREAM_LINES);
  endfunction

  function automatic bit in_pipe_area(word_t word);
    return word >= pipe_base[25:3] && word < pipe_base[25:3] + word_t'(4 * pipe_area_lines);
  endfunction

  always @(negedge clk_mem) begin
    word_t word;
    if (u_sdram.enabled && dfi_cke === 1'b1 && dfi_cs_n === 1'b0 && {dfi_ras_n, dfi_cas_n, dfi_we_n} === 3'b100) begin
      word = sdram_word(u_sdram.open_row[dfi_bank], dfi_bank, {dfi_address[8:2], 2'b00});
      if (pipe_streaming && in_pipe_area(word)) begin
        pipe_writes.push_back(mem_cycle);
      end else if (host_streaming && in_area(word, HOST_BASE)) begin
        host_writes.push_back(mem_cycle);
      end else begin
        other_writes++;
      end
    end
  end

  // Pipeline and display READs at the PHY port while a stream runs
  longint pipe_reads[$];
  longint display_reads[$];

  function automatic bit in_display(word_t word);
    return word >= DISPLAY_BASE && word < DISPLAY_BASE + word_t'(DISPLAY_PITCH * DISPLAY_HEIGHT);
  endfunction

  always @(negedge clk_mem) begin
    word_t word;
    if ((pipe_streaming || host_streaming) && u_sdram.enabled && dfi_cke === 1'b1 && dfi_cs_n === 1'b0 &&
        {dfi_ras_n, dfi_cas_n, dfi_we_n} === 3'b101) begin
      word = sdram_word(u_sdram.open_row[dfi_bank], dfi_bank, {dfi_address[8:2], 2'b00});
      if (in_area(word, PIPE_BASE)) begin
        pipe_reads.push_back(mem_cycle);
      end else if (in_display(word)) begin
        display_reads.push_back(mem_cycle);
      end
    end
  end

  // Commands at the PHY port while a stream runs
  longint command_cycles[$];

  always @(negedge clk_mem) begin
    if ((pipe_streaming || host_streaming) && dfi_cke === 1'b1 && dfi_cs_n === 1'b0 &&
        {dfi_ras_n, dfi_cas_n, dfi_we_n} !== 3'b111) begin
      command_cycles.push_back(mem_cycle);
    end
  end

  // Find the stretches of memory cycles without a command in a window
  function automatic void idle_stretches(longint open, longint close, int bar, output longint longest,
                                         output int over_bar);
    longint previous;
    longint stretch;
    previous = open;
    longest = 0;
    over_bar = 0;
    foreach (command_cycles[i]) begin
      if (command_cycles[i] > open && command_cycles[i] <= close) begin
        stretch = command_cycles[i] - previous - 1;
        if (stretch > longest) longest = stretch;
        if (stretch > bar) over_bar++;
        previous = command_cycles[i];
      end
    end
    stretch = close - previous;
    if (stretch > longest) longest = stretch;
    if (stretch > bar) over_bar++;
  endfunction

  // WRITEs of a list that fall in a window
  function automatic int writes_between(longint writes[$], longint open, longint close);
    int count;
    count = 0;
    foreach (writes[i]) begin
      if (writes[i] >= open && writes[i] <= close) count++;
    end
    return count;
  endfunction

  function automatic real per_thousand(int count, longint open, longint close);
    if (close <= open) return 0.0;
    return 1000.0 * real'(count) / real'(close - open);
  endfunction

  // Bring the memory up
  task automatic power_up();
    int waited;
    repeat (8) @(posedge clk_ring);
    u_sdram.enabled = 1;
    u_ring.enabled = 1;
    u_host.enabled = 1;
    u_host.model_writes = 0;
    u_display.enabled = 1;
    u_display.ready_percent = 100;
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
    if (!memory_initialized) check_fail("the SDRAM was never initialized");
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
    end while (value[bit_index] !== level && count < 2000);
    if (value[bit_index] !== level) begin
      check_fail($sformatf("%s: register %h bit %0d never read %b", what, address, bit_index, level));
    end
  endtask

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

  // Figures of one run
  typedef struct {
    real pipe_rate;
    real host_rate;
    real combined_rate;
    int pipe_lines;
    int host_lines;
  } figures_t;

  // Run one case's streams and measure them
  // Each source's window opens at its first line WRITE at the PHY port and closes in the memory cycle in
  // which its port takes the last word. The lines still in the combining buffer or a queue then follow at the
  // flush, which runs at another pace, so they stay out of the figure. The combined figure counts both
  // sources over the part of the windows that they share.
  task automatic run_streams(string name, bit display_on, int pipe_kind, bit with_host, output figures_t result);
    value_t before_pipe[];
    value_t before_host[];
    word_t word;
    int wrong;
    longint open;
    longint close;
    string label;

    label = $sformatf("case %s, display %s", name, display_on ? "on" : "off");
    result = '{0.0, 0.0, 0.0, 0, 0};

    // Draw the streams and note what memory holds now
    pipe_total = 0;
    if (pipe_kind != 0) begin
      pipe_per_line = (pipe_kind == 1) ? 1 : 4;
      pipe_enables = (pipe_kind == 1) ? 8'h0F : 8'hFF;
      pipe_total = STREAM_LINES * pipe_per_line;
      pipe_values = new[pipe_total];
      foreach (pipe_values[i]) pipe_values[i] = random64();
    end
    before_pipe = new[4 * STREAM_LINES];
    before_host = new[4 * STREAM_LINES];
    foreach (before_pipe[i]) before_pipe[i] = device_peek(word_t'(PIPE_BASE[25:3]) + word_t'(i));
    foreach (before_host[i]) before_host[i] = device_peek(word_t'(HOST_BASE[25:3]) + word_t'(i));
    host_total = with_host ? 8 * STREAM_LINES : 0;
    host_words.delete();
    for (int i = 0; i < host_total; i++) host_words.push_back(random32());

    // Clear the counts
    pipe_writes.delete();
    host_writes.delete();
    command_cycles.delete();
    other_writes = 0;
    pipe_done = (pipe_total == 0);
    pipe_stalled = 0;
    pipe_taken = 0;
    pipe_since_take = 0;
    host_done = !with_host;
    host_stalled = 0;
    host_seen = 0;
    host_since_take = 0;
    pipe_streaming = (pipe_total != 0);
    host_streaming = with_host;
    note($sformatf("%s: %0s%0s", label,
                   pipe_kind == 1 ? "256 pipeline writes with enables 0F, one a line" :
                   pipe_kind == 2 ? "1024 full pipeline writes, four a line" : "",
                   with_host ? (pipe_kind != 0 ? " and a host write of 256 lines" : "a host write of 256 lines") : ""));

    // Start the host transfer, then the pipeline stream
    if (with_host) begin
      u_host.prepare_write(HOST_BASE, host_words);
      u_host.start_write();
      u_ring.write_register(REG_HOST_ADDR, 32'(HOST_BASE));
      u_ring.write_register(REG_HOST_LENGTH, host_total);
      u_ring.write_register(REG_HOST_CONTROL, 32'h2);
    end
    if (pipe_total != 0) begin
      @(negedge clk_core);
      offer(0);
      pipe_wr_valid <= 1'b1;
    end

    // Wait for both ports to take their last word or stall
    while (!((pipe_done || pipe_stalled) && (host_done || host_stalled))) begin
      @(negedge clk_core);
      if (pipe_taken > 0 && pipe_taken % 64 == 0 && pipe_since_take == 0 && !pipe_done) begin
        note($sformatf("%s: %0d of %0d pipeline writes taken, %0d lines written", label, pipe_taken, pipe_total,
                       pipe_writes.size()));
      end
      if (host_seen > 0 && host_seen % 512 == 0 && host_since_take == 0 && !host_done) begin
        note($sformatf("%s: %0d of %0d host words taken, %0d lines written", label, host_seen, host_total,
                       host_writes.size()));
      end
    end
    pipe_wr_valid <= 1'b0;
    if (pipe_stalled) begin
      check_fail($sformatf("%s: pipeline stream stalled for %0d core cycles after %0d of %0d writes", label,
                           STALL_LIMIT, pipe_taken, pipe_total));
    end
    if (host_stalled) begin
      check_fail($sformatf("%s: host stream stalled for %0d core cycles after %0d of %0d words", label,
                           STALL_LIMIT, host_seen, host_total));
    end

    // Drain everything into memory
    u_ring.write_register(REG_CONTROL, 32'h1);
    u_ring.sync();
    poll_status(REG_STATUS, FLUSH_BUSY_BIT, 1'b0, {label, ": flush"});
    if (with_host) poll_status(REG_STATUS, HOST_BUSY_BIT, 1'b0, {label, ": host transfer"});
    wait_writes_quiet(300);
    pipe_streaming = 0;
    host_streaming = 0;

    // Measure each source over its own window
    if (pipe_total != 0 && pipe_writes.size() != 0 && pipe_done) begin
      result.pipe_lines = writes_between(pipe_writes, pipe_writes[0], pipe_close);
      result.pipe_rate = per_thousand(result.pipe_lines, pipe_writes[0], pipe_close);
      note($sformatf("%s: pipeline %0d line WRITEs in %0d memory cycles, %0.1f per 1000, %0d in all", label,
                     result.pipe_lines, pipe_close - pipe_writes[0], result.pipe_rate, pipe_writes.size()));
    end
    if (with_host && host_writes.size() != 0 && host_done) begin
      result.host_lines = writes_between(host_writes, host_writes[0], host_close);
      result.host_rate = per_thousand(result.host_lines, host_writes[0], host_close);
      note($sformatf("%s: host %0d line WRITEs in %0d memory cycles, %0.1f per 1000, %0d in all", label,
                     result.host_lines, host_close - host_writes[0], result.host_rate, host_writes.size()));
    end
    if (pipe_total != 0 && with_host && pipe_done && host_done && pipe_writes.size() != 0 && host_writes.size() != 0) begin
      open = (pipe_writes[0] > host_writes[0]) ? pipe_writes[0] : host_writes[0];
      close = (pipe_close < host_close) ? pipe_close : host_close;
      if (close - open < 1000) begin
        check_fail($sformatf("%s: the two streams share only %0d memory cycles", label, close - open));
      end else begin
        result.combined_rate = per_thousand(writes_between(pipe_writes, open, close) +
                                            writes_between(host_writes, open, close), open, close);
        note($sformatf("%s: both sources %0d and %0d line WRITEs in %0d shared memory cycles, %0.1f per 1000",
                       label, writes_between(pipe_writes, open, close), writes_between(host_writes, open, close),
                       close - open, result.combined_rate));
      end
    end

    // Every line once, and the data in the SDRAM model
    if (pipe_total != 0 && pipe_writes.size() != STREAM_LINES) begin
      check_fail($sformatf("%s: %0d pipeline line WRITEs for %0d lines", label, pipe_writes.size(), STREAM_LINES));
    end
    if (with_host && host_writes.size() != STREAM_LINES) begin
      check_fail($sformatf("%s: %0d host line WRITEs for %0d lines", label, host_writes.size(), STREAM_LINES));
    end
    if (other_writes != 0) check_fail($sformatf("%s: %0d WRITEs outside the streams", label, other_writes));
    wrong = 0;
    if (pipe_total != 0) begin
      for (int i = 0; i < 4 * STREAM_LINES; i++) begin
        value_t expected;
        word = word_t'(PIPE_BASE[25:3]) + word_t'(i);
        expected = before_pipe[i];
        if (pipe_per_line == 1 && i % 4 == 0) expected = merge(before_pipe[i], pipe_values[i / 4], pipe_enables, ALL_ONES);
        if (pipe_per_line == 4) expected = pipe_values[i];
        if (device_peek(word) !== expected) begin
          wrong++;
          if (wrong <= 4) check_fail($sformatf("%s: word %h holds %h, expected %h", label, word, device_peek(word), expected));
        end
      end
    end
    if (with_host) begin
      for (int i = 0; i < 4 * STREAM_LINES; i++) begin
        word = word_t'(HOST_BASE[25:3]) + word_t'(i);
        if (device_peek(word) !== {host_words[2 * i + 1], host_words[2 * i]}) begin
          wrong++;
          if (wrong <= 4) begin
            check_fail($sformatf("%s: host word %h holds %h, expected %h", label, word, device_peek(word),
                                 {host_words[2 * i + 1], host_words[2 * i]}));
          end
        end
      end
    end
    if (wrong != 0) begin
      check_fail($sformatf("%s: %0d words differ in the SDRAM", label, wrong));
    end else begin
      note($sformatf("%s: every written word holds its data in the SDRAM", label));
    end
  endtask

  // Longest gap between neighbouring entries of a sorted list of memory cycles in a window
  function automatic longint longest_gap(longint cycles[$], longint open, longint close);
    longint previous;
    longint longest;
    previous = -1;
    longest = 0;
    foreach (cycles[i]) begin
      if (cycles[i] >= open && cycles[i] <= close) begin
        if (previous >= 0 && cycles[i] - previous > longest) longest = cycles[i] - previous;
        previous = cycles[i];
      end
    end
    return longest;
  endfunction

  // Run the streams of cases f to h beside the display
  // A pipeline stream without a line count writes full lines until the host port has taken its last word, so
  // that it never runs dry while the host is measured. With a stall word the host model offers that many
  // words, holds the rest back for the stall, and then offers them.
  task automatic run_rounds(string label, int pipe_lines, int read_every, int host_lines, int stall_word,
                            output longint stall_open, output longint stall_close);
    value_t before_pipe[];
    value_t before_host[];
    value_t expected_pipe[word_t];
    bit [31:0] held_words[$];
    word_t word;
    int wrong;
    int expected_lines;
    int stall_count;
    bit stalling;

    stall_open = 0;
    stall_close = 0;

    // Draw the streams and note what memory holds now
    pipe_per_line = 4;
    pipe_enables = 8'hFF;
    pipe_read_every = read_every;
    pipe_base = ROUND_BASE;
    pipe_area_lines = ROUND_LINES;
    pipe_total = 4 * ((pipe_lines != 0) ? pipe_lines : ROUND_LINES);
    pipe_values = new[pipe_total];
    foreach (pipe_values[i]) pipe_values[i] = random64();
    before_pipe = new[4 * ROUND_LINES];
    before_host = new[4 * STREAM_LINES];
    foreach (before_pipe[i]) before_pipe[i] = device_peek(word_t'(ROUND_BASE[25:3]) + word_t'(i));
    foreach (before_host[i]) before_host[i] = device_peek(word_t'(HOST_BASE[25:3]) + word_t'(i));
    host_total = 8 * host_lines;
    host_words.delete();
    for (int i = 0; i < host_total; i++) host_words.push_back(random32());

    // Clear the counts
    pipe_writes.delete();
    host_writes.delete();
    pipe_reads.delete();
    display_reads.delete();
    command_cycles.delete();
    other_writes = 0;
    pipe_done = 0;
    pipe_stalled = 0;
    pipe_stop = 0;
    pipe_taken = 0;
    pipe_since_take = 0;
    pipe_stall_limit = ROUND_STALL_LIMIT;
    pipe_reads_taken = 0;
    pipe_read_expected.delete();
    pipe_read_responses = 0;
    pipe_read_wrong = 0;
    host_done = 0;
    host_stalled = 0;
    host_seen = 0;
    host_since_take = 0;
    host_stall_limit = ROUND_STALL_LIMIT;
    pipe_streaming = 1;
    host_streaming = 1;
    note($sformatf("%s: %s pipeline line writes%s and a host write of %0d lines%s", label,
                   pipe_lines != 0 ? $sformatf("%0d", pipe_lines) : "endless",
                   read_every != 0 ? $sformatf(" with a read after every %0d lines", read_every) : "",
                   host_lines, stall_word != 0 ? $sformatf(" that stops at word %0d", stall_word) : ""));

    // Start the host transfer, with the words after the stall held back, then the pipeline stream
    // The host model closes its transfer a few cycles after its last word, so it is held open from the start
    // rather than from the stall, which the bench sees only a cycle or two late.
    held_words.delete();
    if (stall_word != 0) begin
      for (int i = stall_word; i < host_total; i++) held_words.push_back(host_words[i]);
      u_host.prepare_write(HOST_BASE, host_words[0:stall_word - 1]);
      host_hold = 1;
    end else begin
      u_host.prepare_write(HOST_BASE, host_words);
    end
    u_host.start_write();
    u_ring.write_register(REG_HOST_ADDR, 32'(HOST_BASE));
    u_ring.write_register(REG_HOST_LENGTH, host_total);
    u_ring.write_register(REG_HOST_CONTROL, 32'h2);
    @(negedge clk_core);
    offer(0);
    pipe_wr_valid <= 1'b1;

    // Wait for both ports to take their last word or stall
    stall_count = 0;
    stalling = 0;
    while (!((pipe_done || pipe_stalled) && (host_done || host_stalled))) begin
      @(negedge clk_core);
      if (pipe_lines == 0 && (host_done || host_stalled)) pipe_stop = 1;

      // Hold the host words back for the stall, then offer the rest
      if (stall_word != 0 && !stalling && stall_open == 0 && host_seen >= stall_word) begin
        stalling = 1;
        stall_open = mem_cycle;
        note($sformatf("%s: host stops after %0d words, %0d lines written", label, host_seen, host_writes.size()));
      end
      if (stalling) begin
        stall_count++;
        host_since_take = 0;
        if (stall_count == STALL_CORE_CYCLES) begin
          foreach (held_words[i]) u_host.write_words.push_back(held_words[i]);
          host_hold = 0;
          stalling = 0;
          stall_close = mem_cycle;
          note($sformatf("%s: host resumes after %0d core cycles, %0d pipeline and %0d host lines written", label,
                         STALL_CORE_CYCLES, pipe_writes.size(), host_writes.size()));
        end
      end

      // Report progress
      if (pipe_taken > 0 && pipe_taken % 512 == 0 && pipe_since_take == 0 && !pipe_done) begin
        note($sformatf("%s: %0d pipeline writes and %0d reads taken, %0d lines written", label, pipe_taken,
                       pipe_reads_taken, pipe_writes.size()));
      end
      if (host_seen > 0 && host_seen % 128 == 0 && host_since_take == 0 && !host_done) begin
        note($sformatf("%s: %0d of %0d host words taken, %0d lines written", label, host_seen, host_total,
                       host_writes.size()));
      end
    end
    pipe_wr_valid <= 1'b0;
    pipe_rd_valid <= 1'b0;
    host_hold = 0;
    if (pipe_stalled) begin
      check_fail($sformatf("%s: pipeline stream stalled for %0d core cycles after %0d writes and %0d reads", label,
                           ROUND_STALL_LIMIT, pipe_taken, pipe_reads_taken));
    end
    if (host_stalled) begin
      check_fail($sformatf("%s: host stream stalled for %0d core cycles after %0d of %0d words", label,
                           ROUND_STALL_LIMIT, host_seen, host_total));
    end

    // Drain everything into memory
    u_ring.write_register(REG_CONTROL, 32'h1);
    u_ring.sync();
    poll_status(REG_STATUS, FLUSH_BUSY_BIT, 1'b0, {label, ": flush"});
    poll_status(REG_STATUS, HOST_BUSY_BIT, 1'b0, {label, ": host transfer"});
    wait_writes_quiet(300);
    pipe_streaming = 0;
    host_streaming = 0;
    note($sformatf("%s: %0d pipeline writes in %0d line WRITEs, %0d reads with %0d responses, %0d host line WRITEs",
                   label, pipe_taken, pipe_writes.size(), pipe_reads_taken, pipe_read_responses, host_writes.size()));

    // Every line once, every read answered, and the data in the SDRAM model
    expected_lines = (pipe_taken + pipe_per_line - 1) / pipe_per_line;
    if (pipe_writes.size() != expected_lines) begin
      check_fail($sformatf("%s: %0d pipeline line WRITEs for %0d lines", label, pipe_writes.size(), expected_lines));
    end
    if (host_writes.size() != host_lines) begin
      check_fail($sformatf("%s: %0d host line WRITEs for %0d lines", label, host_writes.size(), host_lines));
    end
    if (other_writes != 0) check_fail($sformatf("%s: %0d WRITEs outside the streams", label, other_writes));
    if (pipe_read_responses != pipe_reads_taken || pipe_read_wrong != 0) begin
      check_fail($sformatf("%s: %0d pipeline read responses for %0d reads, %0d with wrong data", label,
                           pipe_read_responses, pipe_reads_taken, pipe_read_wrong));
    end
    wrong = 0;
    for (int i = 0; i < pipe_taken; i++) expected_pipe[pipe_word(i)] = pipe_values[i];
    for (int i = 0; i < 4 * ROUND_LINES; i++) begin
      value_t expected;
      word = word_t'(ROUND_BASE[25:3]) + word_t'(i);
      expected = expected_pipe.exists(word) ? expected_pipe[word] : before_pipe[i];
      if (device_peek(word) !== expected) begin
        wrong++;
        if (wrong <= 4) check_fail($sformatf("%s: word %h holds %h, expected %h", label, word, device_peek(word), expected));
      end
    end
    for (int i = 0; i < 4 * STREAM_LINES; i++) begin
      value_t expected;
      word = word_t'(HOST_BASE[25:3]) + word_t'(i);
      expected = (i < 4 * host_lines) ? {host_words[2 * i + 1], host_words[2 * i]} : before_host[i];
      if (device_peek(word) !== expected) begin
        wrong++;
        if (wrong <= 4) check_fail($sformatf("%s: host word %h holds %h, expected %h", label, word, device_peek(word), expected));
      end
    end
    if (wrong != 0) begin
      check_fail($sformatf("%s: %0d words differ in the SDRAM", label, wrong));
    end else begin
      note($sformatf("%s: every written word holds its data in the SDRAM", label));
    end

    // Restore the stream settings of cases a to e
    pipe_read_every = 0;
    pipe_base = PIPE_BASE;
    pipe_area_lines = STREAM_LINES;
    pipe_stop = 0;
    pipe_stall_limit = STALL_LIMIT;
    host_stall_limit = STALL_LIMIT;
  endtask

  // Cases by pipeline stream (none, partial lines, full lines) and host stream
  localparam string CASE_NAMES[4] = '{"a", "b", "c", "d"};
  localparam int CASE_PIPE[4] = '{1, 2, 0, 1};
  localparam bit CASE_HOST[4] = '{0, 0, 1, 1};

  // Judge a rate beside the display against its share of the rate without it
  function automatic void judge(string name, string what, real rate_off, real rate_on, real share);
    real bar;
    bar = SHARE_FRACTION * share * rate_off;
    $display("SLICE SHARE: case %s %s: %0.1f line WRITEs per 1000 memory cycles without the display, %0.1f with it, share %0.3f, bar %0.1f, %s",
             name, what, rate_off, rate_on, share, bar, (rate_on >= bar && rate_off > 0.0) ? "pass" : "FAIL");
    if (rate_off <= 0.0) begin
      check_fail($sformatf("case %s: no %s rate without the display", name, what));
    end else if (rate_on < bar) begin
      check_fail($sformatf("case %s: %s rate %0.1f per 1000 beside the display is under %0.1f, %0.2f of share %0.3f of %0.1f",
                           name, what, rate_on, bar, SHARE_FRACTION, share, rate_off));
    end
  endfunction

  // Judge both sources together against the sum of their shares of the rates that each reached alone
  function automatic void judge_sum(string name, real pipe_alone, real host_alone, real rate_on, real pipe_share,
                                    real host_share);
    real expected;
    real bar;
    expected = pipe_share * pipe_alone + host_share * host_alone;
    bar = SHARE_FRACTION * expected;
    $display("SLICE SHARE: case %s combined: %0.1f and %0.1f line WRITEs per 1000 memory cycles alone, %0.1f together with the display, shares %0.3f and %0.3f, bar %0.1f, %s",
             name, pipe_alone, host_alone, rate_on, pipe_share, host_share, bar, rate_on >= bar ? "pass" : "FAIL");
    if (rate_on < bar) begin
      check_fail($sformatf("case %s: combined rate %0.1f per 1000 beside the display is under %0.1f, %0.2f of the shares' sum %0.1f",
                           name, rate_on, bar, SHARE_FRACTION, expected));
    end
  endfunction

  // Judge the longest idle stretch of the bus while both streams wait
  function automatic void judge_idle(longint open, longint close);
    longint longest;
    int over_bar;
    idle_stretches(open, close, IDLE_BAR, longest, over_bar);
    $display("SLICE SHARE: case e idle bus: longest stretch of %0d memory cycles without a command in %0d shared memory cycles, %0d over the bar, slices %0d, %0d and %0d, bar %0d, %s",
             longest, close - open, over_bar, HELD_SLICE_PIPE, HELD_SLICE_HOST, HELD_SLICE_DISP, IDLE_BAR,
             longest <= IDLE_BAR ? "pass" : "FAIL");
    if (longest > IDLE_BAR) begin
      check_fail($sformatf("case e: bus idle for %0d memory cycles while both streams waited, over the bar of %0d, half the host slice, %0d times",
                           longest, IDLE_BAR, over_bar));
    end
  endfunction

  initial begin
    figures_t off[4];
    figures_t on[4];
    int errors_off[4];
    real pipe_share;
    real host_share;
    real pipe_share_all;
    real host_share_all;

    void'($value$plusargs("seed=%d", seed));
    note($sformatf("slice share test, seed %0d, core period %0.3f ns", seed, core_period));
    power_up();
    poll_status(REG_STATUS, MEMORY_READY_BIT, 1'b1, "power-up");

    // Write the slice counts and the display frame
    u_ring.write_register(REG_SLICE_PIPE, SLICE_PIPE);
    u_ring.write_register(REG_SLICE_HOST, SLICE_HOST);
    u_ring.write_register(REG_SLICE_DISP, SLICE_DISP);
    u_ring.write_register(REG_DISP_BASE, DISPLAY_BASE);
    u_ring.write_register(REG_DISP_WIDTH, DISPLAY_WIDTH);
    u_ring.write_register(REG_DISP_PITCH, DISPLAY_PITCH);
    u_ring.write_register(REG_DISP_HEIGHT, DISPLAY_HEIGHT);

    // Shares of the bus in a round of the slices that have requests
    pipe_share = real'(SLICE_PIPE) / real'(SLICE_PIPE + SLICE_DISP + 3 * BOUNDARY_OVERRUN);
    host_share = real'(SLICE_HOST) / real'(SLICE_HOST + SLICE_DISP + 3 * BOUNDARY_OVERRUN);
    pipe_share_all = real'(SLICE_PIPE) / real'(SLICE_PIPE + SLICE_HOST + SLICE_DISP + 3 * BOUNDARY_OVERRUN);
    host_share_all = real'(SLICE_HOST) / real'(SLICE_PIPE + SLICE_HOST + SLICE_DISP + 3 * BOUNDARY_OVERRUN);

    // Run every case without the display
    foreach (CASE_NAMES[i]) begin
      errors_off[i] = errors;
      run_streams(CASE_NAMES[i], 0, CASE_PIPE[i], CASE_HOST[i], off[i]);
      errors_off[i] = errors - errors_off[i];
    end

    // Start the display and let it settle
    u_display.start(DISPLAY_BASE, DISPLAY_WIDTH, DISPLAY_PITCH, DISPLAY_HEIGHT);
    u_ring.write_register(REG_DISP_CONTROL, 32'h1);
    repeat (DISPLAY_SETTLE) @(negedge clk_core);
    if (u_display.words < DISPLAY_SETTLE / 2) begin
      check_fail($sformatf("the display gave %0d words in %0d core cycles", u_display.words, DISPLAY_SETTLE));
    end
    note($sformatf("display on, %0d words in the first %0d core cycles", u_display.words, DISPLAY_SETTLE));

    // Run every case beside the display and judge it at once
    // Case d is judged against the rates of cases a and c, since without the display the pipeline slice leaves
    // the host little of the bus and the rates of the run without it depend on that.
    foreach (CASE_NAMES[i]) begin
      int errors_on;
      errors_on = errors;
      run_streams(CASE_NAMES[i], 1, CASE_PIPE[i], CASE_HOST[i], on[i]);
      case (i)
        0: judge("a", "partial-line pipeline", off[i].pipe_rate, on[i].pipe_rate, pipe_share);
        1: judge("b", "full-line pipeline", off[i].pipe_rate, on[i].pipe_rate, pipe_share);
        2: judge("c", "host", off[i].host_rate, on[i].host_rate, host_share);
        3: begin
          judge("d", "pipeline beside the host", off[0].pipe_rate, on[i].pipe_rate, pipe_share_all);
          judge("d", "host beside the pipeline", off[2].host_rate, on[i].host_rate, host_share_all);
          judge_sum("d", off[0].pipe_rate, off[2].host_rate, on[i].combined_rate, pipe_share_all, host_share_all);
        end
      endcase
      if (errors != errors_on || errors_off[i] != 0) failed_cases.push_back(CASE_NAMES[i]);
    end

    // Run case e beside the display with a one-cycle pipeline slice
    begin
      figures_t held;
      int errors_held;
      longint open;
      longint close;
      errors_held = errors;
      u_ring.write_register(REG_SLICE_PIPE, HELD_SLICE_PIPE);
      u_ring.write_register(REG_SLICE_HOST, HELD_SLICE_HOST);
      u_ring.write_register(REG_SLICE_DISP, HELD_SLICE_DISP);
      run_streams("e", 1, 2, 1, held);

      // Measure over the window that both streams share
      open = 0;
      close = 0;
      if (pipe_done && host_done && pipe_writes.size() != 0 && host_writes.size() != 0) begin
        open = (pipe_writes[0] > host_writes[0]) ? pipe_writes[0] : host_writes[0];
        close = (pipe_close < host_close) ? pipe_close : host_close;
      end
      if (close - open < 1000) begin
        check_fail("case e: the streams left no shared window to measure the idle bus in");
      end else begin
        judge_idle(open, close);
      end
      if (errors != errors_held) failed_cases.push_back("e");
    end

    // Run case f with one slice short, the host's and then the pipeline's
    begin
      int errors_short;
      errors_short = errors;
      for (int k = 0; k < 6; k++) begin
        bit host_short;
        int short_count;
        int other_count;
        int short_lines;
        int bar;
        longint short_writes[$];
        longint gap;
        longint unused_open;
        longint unused_close;
        string label;
        host_short = (k < 3);
        short_count = SHORT_SLICES[k % 3];
        other_count = host_short ? SLICE_PIPE : SLICE_HOST;
        bar = other_count + SLICE_DISP + short_count + ROUND_ALLOWANCE;
        label = $sformatf("case f, %s slice %0d", host_short ? "host" : "pipeline", short_count);
        u_ring.write_register(REG_SLICE_PIPE, host_short ? SLICE_PIPE : short_count);
        u_ring.write_register(REG_SLICE_HOST, host_short ? short_count : SLICE_HOST);
        u_ring.write_register(REG_SLICE_DISP, SLICE_DISP);
        if (host_short) begin
          run_rounds(label, 0, 0, SHORT_LINES, 0, unused_open, unused_close);
          short_writes = host_writes;
        end else begin
          run_rounds(label, SHORT_LINES, 0, MIRROR_HOST_LINES, 0, unused_open, unused_close);
          short_writes = pipe_writes;
        end

        // Judge the longest gap between the short-sliced source's line WRITEs
        short_lines = short_writes.size();
        gap = (short_lines >= 2) ? longest_gap(short_writes, short_writes[0], short_writes[short_lines - 1]) : 0;
        $display("SLICE SHARE: %s: longest gap of %0d memory cycles between %0d line WRITEs, bar %0d (%0d + %0d + %0d + allowance %0d), %s",
                 label, gap, short_lines, bar, other_count, SLICE_DISP, short_count, ROUND_ALLOWANCE,
                 (short_lines >= 2 && gap <= bar) ? "pass" : "FAIL");
        if (short_lines < 2) begin
          check_fail($sformatf("%s: only %0d line WRITEs of the short-sliced source", label, short_lines));
        end else if (gap > bar) begin
          check_fail($sformatf("%s: %0d memory cycles between line WRITEs of the short-sliced source, over the bar of %0d",
                               label, gap, bar));
        end

        // See that the host still streamed while the short pipeline slice was measured
        if (!host_short && host_writes.size() != 0 && short_lines != 0 &&
            host_writes[host_writes.size() - 1] < short_writes[short_lines - 1]) begin
          check_fail($sformatf("%s: the host stream ended before the pipeline's last line", label));
        end
      end
      if (errors != errors_short) failed_cases.push_back("f");
    end

    // Run case g with pipeline reads among the writes at the reset slice counts
    begin
      int errors_turn;
      int pipe_bar;
      int display_bar;
      longint commands[$];
      longint open;
      longint close;
      longint pipe_gap;
      longint display_gap;
      longint unused_open;
      longint unused_close;
      errors_turn = errors;
      u_ring.write_register(REG_SLICE_PIPE, SLICE_PIPE);
      u_ring.write_register(REG_SLICE_HOST, SLICE_HOST);
      u_ring.write_register(REG_SLICE_DISP, SLICE_DISP);
      run_rounds("case g", 0, TURN_READ_EVERY, TURN_HOST_LINES, 0, unused_open, unused_close);

      // Judge the pipeline's longest gap between commands and the display's between READs
      commands = {pipe_writes, pipe_reads};
      commands.sort();
      pipe_bar = SLICE_HOST + SLICE_DISP + ROUND_ALLOWANCE;
      display_bar = SLICE_PIPE + SLICE_HOST + 2 * (LINE_FINISH + BOUNDARY_OVERRUN) + CREDIT_GRACE + REFRESH_RUN +
                    DISPLAY_FIRST_WORD;
      if (commands.size() < 2 || pipe_reads.size() == 0 || display_reads.size() < 2 || pipe_close <= commands[0] + 1000) begin
        check_fail($sformatf("case g: %0d pipeline commands, %0d of them READs, and %0d display READs to measure, in a window of %0d memory cycles",
                             commands.size(), pipe_reads.size(), display_reads.size(),
                             commands.size() != 0 ? pipe_close - commands[0] : 0));
      end else begin
        open = commands[0];
        close = pipe_close;
        pipe_gap = longest_gap(commands, open, close);
        display_gap = longest_gap(display_reads, open, close);
        $display("SLICE SHARE: case g pipeline: longest gap of %0d memory cycles between %0d commands, %0d of them READs, in %0d memory cycles, bar %0d (%0d + %0d + allowance %0d), %s",
                 pipe_gap, writes_between(commands, open, close), writes_between(pipe_reads, open, close),
                 close - open, pipe_bar, SLICE_HOST, SLICE_DISP, ROUND_ALLOWANCE, pipe_gap <= pipe_bar ? "pass" : "FAIL");
        $display("SLICE SHARE: case g display: longest gap of %0d memory cycles between %0d READs, bar %0d, %s",
                 display_gap, writes_between(display_reads, open, close), display_bar,
                 display_gap <= display_bar ? "pass" : "FAIL");
        if (pipe_gap > pipe_bar) begin
          check_fail($sformatf("case g: pipeline commands %0d memory cycles apart, over the bar of %0d", pipe_gap, pipe_bar));
        end
        if (display_gap > display_bar) begin
          check_fail($sformatf("case g: display READs %0d memory cycles apart, over the bar of %0d", display_gap,
                               display_bar));
        end
      end
      if (errors != errors_turn) failed_cases.push_back("g");
    end

    // Run case h with a host that stops in mid-line beside a pipeline stream
    begin
      int errors_stall;
      longint stall_open;
      longint stall_close;
      longint longest;
      int over_bar;
      errors_stall = errors;
      run_rounds("case h", 0, 0, STALL_HOST_LINES, STALL_WORD, stall_open, stall_close);

      // Judge the longest idle stretch of the bus while the host holds its words back
      if (stall_open == 0 || stall_close <= stall_open) begin
        check_fail("case h: the host never reached its stall word, so the stall went unmeasured");
      end else begin
        idle_stretches(stall_open, stall_close, STALL_IDLE_BAR, longest, over_bar);
        $display("SLICE SHARE: case h idle bus: longest stretch of %0d memory cycles without a command in %0d stalled memory cycles, %0d over the bar, bar %0d, %s",
                 longest, stall_close - stall_open, over_bar, STALL_IDLE_BAR, longest <= STALL_IDLE_BAR ? "pass" : "FAIL");
        if (longest > STALL_IDLE_BAR) begin
          check_fail($sformatf("case h: bus idle for %0d memory cycles while the host stalled in mid-line, over the bar of %0d, %0d times",
                               longest, STALL_IDLE_BAR, over_bar));
        end
      end
      if (errors != errors_stall) failed_cases.push_back("h");
    end

    // Report and finish
    u_sdram.final_checks();
    note($sformatf("SDRAM: %0d ACT, %0d WRITE, %0d READ, %0d PRE, %0d REF; display %0d words", u_sdram.count_act,
                   u_sdram.count_write, u_sdram.count_read, u_sdram.count_precharge, u_sdram.count_refresh,
                   u_display.words));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %s (%0d errors, cases failed: %s)",
               first_failure == "" ? "an SDRAM or ring check" : first_failure, errors, join_names(failed_cases));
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
