// Refresh interval below its bound with the ring

`timescale 1ns/1ps

module fbc_refresh_ring_tb;

  import fbc_pkg::*;
  import fbc_tb_pkg::*;

  // Lower bound of REFRESH_INTERVAL, preemption latency plus T_RFC, T_RCD and the head-to-port path of 4 cycles
  localparam int REFRESH_LATENCY = 30;
  localparam int REFRESH_INTERVAL_MIN = REFRESH_LATENCY + DEFAULT_T_RFC + DEFAULT_T_RCD + 4;

  // A refresh may be owed for REFRESH_POSTPONE intervals and then waits for the preemption latency, so at the
  // bound two refreshes are never further apart than this.
  localparam int REFRESH_GAP_LIMIT = (DEFAULT_REFRESH_POSTPONE + 1) * REFRESH_INTERVAL_MIN + REFRESH_LATENCY;

  // Requests made while the interval is 0
  localparam int REQUESTS = 10;

  // Tries before giving up on a frame
  // A core register frame may be refused while an earlier core write waits for the memory side, so the
  // request's write is put off after a few tries and sent again once the interval is raised.
  localparam int CORE_TRIES = 40;
  localparam int MEMORY_TRIES = 400;
  localparam int RESTORE_TRIES = 1000;

  // Clear rectangle and pipeline words, in different rows
  localparam word_t RECTANGLE = 23'h04_1000;
  localparam int RECTANGLE_WIDTH = 8;
  localparam int RECTANGLE_PITCH = 64;
  localparam int RECTANGLE_HEIGHT = 2;
  localparam word_t PIPE_BASE = 23'h08_2000;

  // Clocks
  real core_period = 13.333;
  real mem_period = 10.0;
  real ring_period = 40.0;
  logic clk_core = 0;
  logic clk_mem = 0;
  logic clk_ring = 0;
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

  // Idle host and display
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
    .pipe_rdata_ready(pipe_rdata_ready),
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
  initial begin
    #1;
    #(4_000_000.0);
    fail("watchdog: refresh ring test still running after 4000000 ns");
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // First failure, for the verdict line
  string first_failure = "";

  function automatic void check_fail(string message);
    if (first_failure == "") first_failure = message;
    fail(message);
  endfunction

  // Refresh commands at the PHY port
  longint mem_cycle = 0;
  longint last_refresh = 0;
  bit refresh_watch = 0;
  longint watch_start = 0;
  longint watch_end = 0;
  int watch_refreshes = 0;
  longint widest_gap = 0;
  bit gap_reported = 0;

  always @(negedge clk_mem) begin
    mem_cycle++;
    if (dfi_cke === 1'b1 && {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} === 4'b0001) begin
      if (refresh_watch) watch_refreshes++;
      last_refresh = mem_cycle;
    end
    if (refresh_watch) begin
      if (mem_cycle - last_refresh > widest_gap) widest_gap = mem_cycle - last_refresh;
      if (mem_cycle - last_refresh > REFRESH_GAP_LIMIT && !gap_reported) begin
        check_fail($sformatf("refresh: no REFRESH for %0d memory cycles with the interval below its bound, at the bound of %0d at most %0d",
                             mem_cycle - last_refresh, REFRESH_INTERVAL_MIN, REFRESH_GAP_LIMIT));
        gap_reported = 1;
      end
    end
  end

  // Open the watch once the old interval's pending request has passed, and the new interval rules
  task automatic open_refresh_watch();
    repeat (DEFAULT_REFRESH_INTERVAL + 100) @(negedge clk_mem);
    last_refresh = mem_cycle;
    watch_start = mem_cycle;
    watch_refreshes = 0;
    refresh_watch = 1;
    note($sformatf("refresh watch opened at memory cycle %0d", watch_start));
  endtask

  task automatic close_refresh_watch();
    int least;
    if (!refresh_watch) return;
    refresh_watch = 0;
    watch_end = mem_cycle;
    least = int'((watch_end - watch_start) / REFRESH_INTERVAL_MIN) - (DEFAULT_REFRESH_POSTPONE + 1);
    note($sformatf("refresh: %0d REFRESH in %0d memory cycles below the bound, widest gap %0d", watch_refreshes,
                   watch_end - watch_start, widest_gap));
    if (watch_refreshes < least) begin
      check_fail($sformatf("refresh: %0d REFRESH in %0d memory cycles below the bound, the bound of %0d gives at least %0d",
                           watch_refreshes, watch_end - watch_start, REFRESH_INTERVAL_MIN, least));
    end
  endtask

  // Bit masks that a pipeline write taken now may meet
  // A mask is possible from just before its frame is sent, or from the moment its request is put off, and
  // becomes the only one once a later core frame is taken, since that frame is taken only after the earlier
  // core write's handshake.
  bit [31:0] bit_mask_lo = '1;
  value_t committed_mask = '1;
  value_t unconfirmed_masks[$];
  value_t unsent_masks[$];
  value_t sending_masks[$];

  function automatic void update_masks();
    value_list_t list;
    list.push_back(committed_mask);
    foreach (unconfirmed_masks[i]) add_value(list, unconfirmed_masks[i]);
    foreach (unsent_masks[i]) add_value(list, unsent_masks[i]);
    foreach (sending_masks[i]) add_value(list, sending_masks[i]);
    reference::pipe_masks = list;
  endfunction

  function automatic void confirm_masks();
    if (unconfirmed_masks.size() != 0) committed_mask = unconfirmed_masks[$];
    unconfirmed_masks.delete();
    update_masks();
  endfunction

  function automatic void mask_sent(value_t mask);
    foreach (unsent_masks[i]) begin
      if (unsent_masks[i] == mask) begin
        unsent_masks.delete(i);
        break;
      end
    end
    unconfirmed_masks.push_back(mask);
    update_masks();
  endfunction

  // Send one frame and resend it while it is refused, up to a number of tries
  task automatic send_until_taken(bit [1:0] op, bit [7:0] address, bit [31:0] data, int tries, output bit taken,
                                  output bit [31:0] previous, output int refusals);
    int status;
    taken = 0;
    refusals = 0;
    previous = '0;
    while (!taken && refusals < tries) begin
      u_ring.send(op, NODE_ID, address, data, status, previous);
      if (status == FRAME_DONE) begin
        taken = 1;
      end else if (status == FRAME_REFUSED) begin
        refusals++;
      end else begin
        check_fail($sformatf("ring frame for register %h not forwarded whole", address));
        refusals++;
      end
    end
  endtask

  function automatic bit core_register(bit [7:0] address);
    return address >= 8'h80;
  endfunction

  task automatic write_core(bit [7:0] address, bit [31:0] value, int tries, output bit taken, output int refusals);
    bit [31:0] unused;
    value_t mask;
    mask = {value, bit_mask_lo};
    if (address == REG_BIT_MASK_HI) begin
      sending_masks.push_back(mask);
      update_masks();
    end
    send_until_taken(RING_OP_WRITE, address, value, tries, taken, unused, refusals);
    sending_masks.delete();
    if (taken) confirm_masks();
    if (taken && address == REG_BIT_MASK_HI) mask_sent(mask);
    update_masks();
  endtask

  // Write a register, resending while refused, and fail after the limit
  task automatic write_register(string what, bit [7:0] address, bit [31:0] value, int tries);
    bit taken;
    int refusals;
    bit [31:0] unused;
    if (core_register(address)) begin
      write_core(address, value, tries, taken, refusals);
    end else begin
      send_until_taken(RING_OP_WRITE, address, value, tries, taken, unused, refusals);
    end
    if (!taken) check_fail($sformatf("%s: write of register %h refused %0d times", what, address, refusals));
  endtask

  // Read a register by two reads, each resent while refused
  task automatic read_register(string what, bit [7:0] address, int tries, output bit [31:0] value, output bit taken,
                               input bit report = 1);
    bit [31:0] unused;
    int refusals;
    value = '0;
    send_until_taken(RING_OP_READ, address, 32'h0, tries, taken, unused, refusals);
    if (taken) begin
      if (core_register(address)) confirm_masks();
      send_until_taken(RING_OP_READ, address, 32'h0, tries, taken, value, refusals);
    end
    if (!taken && report) begin
      check_fail($sformatf("%s: read of register %h refused %0d times in a row", what, address, refusals));
    end
  endtask

  task automatic expect_register(string what, bit [7:0] address, bit [31:0] expected);
    bit [31:0] value;
    bit taken;
    read_register(what, address, RESTORE_TRIES, value, taken);
    if (taken && value !== expected) begin
      check_fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // Poll a status bit until it reads 0
  task automatic poll_clear(string what, bit [7:0] address, int bit_index);
    bit [31:0] value;
    bit taken;
    int count;
    count = 0;
    do begin
      read_register(what, address, RESTORE_TRIES, value, taken);
      count++;
    end while (taken && value[bit_index] && count < 400);
    if (taken && value[bit_index]) check_fail($sformatf("%s: register %h bit %0d stuck at 1", what, address, bit_index));
  endtask

  // Bring the memory up
  task automatic power_up();
    int waited;
    repeat (8) @(posedge clk_ring);
    u_sdram.enabled = 1;
    u_ring.enabled = 1;
    u_pipe.enabled = 1;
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
    if (!memory_initialized || pipe_wr_ready !== 1'b1) check_fail("power-up: the ports never opened");
    note($sformatf("memory initialized after %0d memory cycles", u_sdram.cycle));
  endtask

  // Count the WRITE bursts into each line of the rectangle
  function automatic int fewest_rectangle_writes();
    int count[word_t];
    word_t line;
    int fewest;
    for (int y = 0; y < RECTANGLE_HEIGHT; y++) begin
      for (int x = 0; x < RECTANGLE_WIDTH; x += 4) count[RECTANGLE + word_t'(y * RECTANGLE_PITCH + x)] = 0;
    end
    foreach (u_sdram.written_lines[i]) begin
      line = u_sdram.written_lines[i];
      if (count.exists(line)) count[line]++;
    end
    fewest = 1 << 30;
    foreach (count[line]) if (count[line] < fewest) fewest = count[line];
    return fewest;
  endfunction

  // Every word of the rectangle holds the color
  function automatic int rectangle_misses(value_t color);
    int misses;
    misses = 0;
    for (int y = 0; y < RECTANGLE_HEIGHT; y++) begin
      for (int x = 0; x < RECTANGLE_WIDTH; x++) begin
        if (device_peek(RECTANGLE + word_t'(y * RECTANGLE_PITCH + x)) !== color) misses++;
      end
    end
    return misses;
  endfunction

  // Requests of the low-interval phase
  typedef struct {
    int number;
    bit [7:0] address;
    bit [31:0] value;
  } request_t;

  initial begin
    value_t color;
    request_t deferred[$];
    request_t request;
    bit [31:0] value;
    bit taken;
    int refusals;
    int clears;
    int requests_made;
    bit locked;
    int waited;
    word_t words[$];

    note($sformatf("refresh ring test, seed %0d, core period %0.3f ns, interval bound %0d, gap limit %0d", seed,
                   core_period, REFRESH_INTERVAL_MIN, REFRESH_GAP_LIMIT));
    power_up();
    u_sdram.record_lines = 1;

    // Stage the low half of the bit mask
    bit_mask_lo = random32() | 32'h0101_0101;
    write_register("setup", REG_BIT_MASK_LO, bit_mask_lo, 64);

    // Run a small clear to its end
    note("small clear before the interval is lowered");
    color = random64();
    write_register("setup", REG_CLEAR_BASE, RECTANGLE, 64);
    write_register("setup", REG_CLEAR_WIDTH, RECTANGLE_WIDTH, 64);
    write_register("setup", REG_CLEAR_PITCH, RECTANGLE_PITCH, 64);
    write_register("setup", REG_CLEAR_HEIGHT, RECTANGLE_HEIGHT, 64);
    write_register("setup", REG_CLEAR_COLOR_LO, color[31:0], 64);
    write_register("setup", REG_CLEAR_COLOR_HI, color[63:32], 64);
    reference::clear_begin(RECTANGLE, RECTANGLE_WIDTH, RECTANGLE_PITCH, RECTANGLE_HEIGHT, color);
    write_register("first clear", REG_CONTROL, 32'h2, 64);
    clears = 1;
    poll_clear("first clear", REG_STATUS, 1);
    poll_clear("first clear", REG_MEM_STATUS, 1);
    repeat (40) @(negedge clk_mem);
    reference::clear_end();
    if (rectangle_misses(color) != 0) check_fail("first clear: the rectangle does not hold the color");

    // Lower the interval to 0
    note("REFRESH_INTERVAL = 0");
    u_sdram.debt_check = 0;
    write_register("interval 0", REG_REFRESH_INTERVAL, 32'h0, MEMORY_TRIES);
    open_refresh_watch();

    // Make the requests, each a pipeline write and a core register write, then read T_RAS
    locked = 0;
    requests_made = 0;
    for (int k = 1; k <= REQUESTS && !locked; k++) begin
      words.push_back(PIPE_BASE + word_t'(8 * k));
      u_pipe.queue_write({words[$], 3'b000}, random64(), 8'(random_range(1, 255)));
      repeat (20) @(negedge clk_core);
      request.number = k;
      if (k % 2 == 1) begin
        request.address = REG_BIT_MASK_HI;
        request.value = random32();
      end else begin
        request.address = REG_CONTROL;
        request.value = 32'h2;
        clears++;
      end
      requests_made = k;

      // Put the core write off once it has been refused for a while, with every later one behind it
      taken = 0;
      refusals = 0;
      if (deferred.size() == 0) write_core(request.address, request.value, CORE_TRIES, taken, refusals);
      if (!taken) begin
        if (request.address == REG_BIT_MASK_HI) begin
          unsent_masks.push_back({request.value, bit_mask_lo});
          update_masks();
        end
        deferred.push_back(request);
      end
      note($sformatf("request %0d: pipeline write to word %h, %s %0s after %0d refusals, %0d pipeline writes taken",
                     k, words[$], request.address == REG_CONTROL ? "clear start" : "BIT_MASK_HI",
                     taken ? "taken" : "put off", refusals, u_pipe.writes_accepted));

      // Read T_RAS, a memory register, which must stay reachable
      read_register($sformatf("request %0d: T_RAS", k), REG_T_RAS, MEMORY_TRIES, value, taken, 0);
      if (!taken) begin
        check_fail($sformatf("ring locked at REFRESH_INTERVAL 0: after request %0d every T_RAS read was refused %0d times",
                             k, MEMORY_TRIES));
        locked = 1;
      end else if (value !== DEFAULT_T_RAS) begin
        check_fail($sformatf("request %0d: T_RAS reads %0d, expected %0d", k, value, DEFAULT_T_RAS));
      end
    end

    // Write the interval back at the reset value, above the bound
    note($sformatf("REFRESH_INTERVAL = %0d after %0d requests", DEFAULT_REFRESH_INTERVAL, requests_made));
    send_until_taken(RING_OP_WRITE, REG_REFRESH_INTERVAL, DEFAULT_REFRESH_INTERVAL, RESTORE_TRIES, taken, value,
                     refusals);
    close_refresh_watch();
    if (!taken) begin
      check_fail($sformatf("ring locked at REFRESH_INTERVAL 0: the write back to %0d was refused %0d times after request %0d, %0d pipeline writes taken",
                           DEFAULT_REFRESH_INTERVAL, refusals, requests_made, u_pipe.writes_accepted));
      finish_run();
    end
    note($sformatf("interval written back after %0d refusals", refusals));
    u_sdram.set_refresh(DEFAULT_REFRESH_INTERVAL, DEFAULT_REFRESH_POSTPONE);
    fork
      begin
        repeat (400) @(negedge clk_mem);
        u_sdram.debt_check = 1;
      end
    join_none
    expect_register("after the write back", REG_REFRESH_INTERVAL, DEFAULT_REFRESH_INTERVAL);

    // Send the core writes that were put off
    foreach (deferred[i]) begin
      write_register($sformatf("request %0d, put off", deferred[i].number), deferred[i].address, deferred[i].value,
                     RESTORE_TRIES);
    end

    // Wait for every pipeline write to be taken
    waited = 0;
    while (!u_pipe.idle() && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!u_pipe.idle()) check_fail($sformatf("pipeline writes: %0d of %0d taken 20000 core cycles after the write back",
                                             u_pipe.writes_accepted, requests_made));

    // Flush, then read every word back through the pipeline
    note("flush and read back");
    write_register("flush", REG_CONTROL, 32'h1, RESTORE_TRIES);
    poll_clear("flush", REG_STATUS, 3);
    foreach (words[i]) u_pipe.queue_read({words[i], 3'b000});
    waited = 0;
    while ((!u_pipe.idle() || u_pipe.outstanding() != 0) && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_pipe.outstanding() != 0 || !u_pipe.idle()) begin
      check_fail($sformatf("read back: %0d pipeline reads unanswered", u_pipe.outstanding()));
    end
    foreach (words[i]) void'(reference::check_word(words[i], "pipeline write in memory"));

    // Wait for every clear and count its bursts
    poll_clear("clears", REG_STATUS, 1);
    poll_clear("clears", REG_MEM_STATUS, 1);
    if (rectangle_misses(color) != 0) check_fail("clears: the rectangle does not hold the color");
    if (fewest_rectangle_writes() < clears) begin
      check_fail($sformatf("clears: a line of the rectangle was written %0d times, %0d clears were started",
                           fewest_rectangle_writes(), clears));
    end
    note($sformatf("%0d clears, each rectangle line written at least %0d times", clears, fewest_rectangle_writes()));

    // Read the registers back
    expect_register("registers", REG_T_RAS, DEFAULT_T_RAS);
    expect_register("registers", REG_BIT_MASK_LO, bit_mask_lo);
    expect_register("registers", REG_BIT_MASK_HI, committed_mask[63:32]);
    expect_register("registers", REG_CLEAR_BASE, RECTANGLE);
    expect_register("registers", REG_CLEAR_WIDTH, RECTANGLE_WIDTH);
    expect_register("registers", REG_CLEAR_COLOR_HI, color[63:32]);
    expect_register("registers", REG_REFRESH_POSTPONE, DEFAULT_REFRESH_POSTPONE);
    void'(reference::check_image("end"));
    finish_run();
  end

  // Report and finish
  task automatic finish_run();
    u_sdram.final_checks();
    note($sformatf("SDRAM: %0d ACT, %0d READ, %0d WRITE, %0d PRE, %0d REF; pipeline: %0d writes, %0d responses; ring: %0d frames, %0d refused",
                   u_sdram.count_act, u_sdram.count_read, u_sdram.count_write, u_sdram.count_precharge,
                   u_sdram.count_refresh, u_pipe.writes_accepted, u_pipe.responses, u_ring.frames_sent,
                   u_ring.frames_refused));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_failure == "" ? "in a testbench unit" : first_failure);
      $fatal(1, "bench failed");
    end
  endtask

endmodule
