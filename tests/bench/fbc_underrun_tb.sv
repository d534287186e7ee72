// Display underrun flag testbench

`timescale 1ns/1ps

module fbc_underrun_tb;

  import fbc_pkg::*;
  import fbc_tb_pkg::*;

  // Registers used here
  localparam bit [7:0] STATUS_ADDRESS = 8'h84;
  localparam bit [7:0] CONTROL_ADDRESS = 8'h83;
  localparam bit [7:0] DISP_CONTROL_ADDRESS = 8'h8C;
  localparam bit [7:0] MEM_STATUS_ADDRESS = 8'h56;
  localparam bit [7:0] UNMAPPED_ADDRESS = 8'hFF;
  localparam int UNDERRUN_BIT = 5;
  localparam int CLEAR_BIT = 1;

  // Rectangle far from the frame at word 0
  localparam bit [22:0] CLEAR_AREA = 23'h10_0000;

  // Ready percentage once a phase's fill is over
  localparam int CALM_PERCENT = 20;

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

  // Idle client ports
  logic pipe_wr_ready;
  logic pipe_rd_ready;
  logic pipe_rdata_valid;
  logic [63:0] pipe_rdata;
  logic host_wr_ready;
  logic host_rd_valid;
  logic [31:0] host_rd_data;

  // Display port
  logic disp_valid;
  logic disp_ready = 0;
  logic [63:0] disp_data;
  logic disp_frame = 0;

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
    .pipe_wr_valid(1'b0),
    .pipe_wr_ready(pipe_wr_ready),
    .pipe_wr_addr(26'h0),
    .pipe_wr_data(64'h0),
    .pipe_wr_be(8'h00),
    .pipe_rd_valid(1'b0),
    .pipe_rd_ready(pipe_rd_ready),
    .pipe_rd_addr(26'h0),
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
    #(3_000_000.0);
    fail("watchdog: underrun test still running after 3000000 ns");
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // Display ready pattern
  // FILL holds ready high until the first word is offered and then turns to the calm percentage, so that the
  // fill is watched with ready high and the stream after it is never starved.
  typedef enum int {READY_LOW, READY_HIGH, READY_PERCENT, READY_FILL} ready_mode_t;
  ready_mode_t ready_mode = READY_LOW;
  int ready_percent = CALM_PERCENT;
  bit frame_request = 0;
  int frame_cycles_left = 0;

  // Underrun model at the ports
  bit model_enable = 0;
  bit model_armed = 0;
  bit frame_at_last_edge = 0;
  realtime underrun_times[$];
  longint underrun_total = 0;
  longint transfers = 0;
  longint fill_cycles = 0;
  bit in_fill = 0;

  // Last clear of the flag, as the earliest and latest edge that can have taken it
  realtime clear_earliest = 0.0;
  realtime clear_latest = 0.0;

  // Figures
  int reads_checked = 0;
  int reads_one = 0;
  int reads_either = 0;
  int fill_phases = 0;

  // Drive the display inputs and follow the flag's rule for the next rising edge
  // Inputs change at the falling edge, and disp_valid is stable there, so the values seen here are
  // those that the next rising edge samples.
  always @(negedge clk_core) begin
    bit restart;
    bit starved;
    realtime edge_time;

    // Drive disp_frame for one cycle
    if (frame_request) begin
      disp_frame = 1;
      frame_request = 0;
    end else begin
      disp_frame = 0;
    end

    // Drive disp_ready
    case (ready_mode)
      READY_LOW: disp_ready = 0;
      READY_HIGH: disp_ready = 1;
      READY_PERCENT: disp_ready = random_range(1, 100) <= ready_percent;
      READY_FILL: begin
        if (disp_valid === 1'b1) begin
          ready_mode = READY_PERCENT;
          disp_ready = random_range(1, 100) <= ready_percent;
        end else begin
          disp_ready = 1;
        end
      end
    endcase

    // Apply the rule at the coming edge
    edge_time = $realtime + core_period / 2.0;
    restart = frame_at_last_edge;
    frame_at_last_edge = disp_frame;
    starved = disp_ready && disp_valid !== 1'b1;
    if (rst_core_n !== 1'b1 || !model_enable || restart) begin
      model_armed = 0;
    end else begin
      if (model_armed && starved) begin
        underrun_times.push_back(edge_time);
        underrun_total++;
      end
      if (disp_valid === 1'b1 && disp_ready) model_armed = 1;
    end
    if (disp_valid === 1'b1 && disp_ready) begin
      transfers++;
      in_fill = 0;
    end else if (in_fill && starved) begin
      fill_cycles++;
    end
  end

  // Count underruns in a time window, ends included
  function automatic int underruns_between(realtime first, realtime last);
    int count;
    count = 0;
    foreach (underrun_times[i]) begin
      if (underrun_times[i] >= first && underrun_times[i] <= last) count++;
    end
    return count;
  endfunction

  // Ring frames for this node as the node samples them
  int ring_run = 0;
  bit ring_ours = 0;
  bit [1:0] ring_op = 0;
  bit [7:0] ring_address = 0;
  bit ring_refused = 0;
  realtime accepted_end = 0.0;
  bit [1:0] accepted_op = 0;
  bit [7:0] accepted_address = 0;
  int accepted_frames = 0;

  always @(posedge clk_ring) begin
    if (rst_ring_n !== 1'b1 || ring_in_valid !== 1'b1) begin
      ring_run = 0;
    end else begin
      ring_run++;
      if (ring_run == 1) begin
        ring_ours = ring_in_data[5:0] == NODE_ID;
        ring_op = ring_in_data[7:6];
        ring_refused = 0;
      end
      if (ring_run == 2) ring_address = ring_in_data;
      if (ring_run == 6 && ring_ours && (ring_op == RING_OP_READ || ring_op == RING_OP_WRITE) && !ring_refused) begin
        accepted_end = $realtime;
        accepted_op = ring_op;
        accepted_address = ring_address;
        accepted_frames++;
      end
    end
  end

  // Note a refusal in the forwarded byte 0
  always @(negedge clk_ring) begin
    if (ring_run == 1 && ring_out_valid === 1'b1 && ring_out_data[7:6] === RING_OP_REFUSED) ring_refused = 1;
  end

  // Read window around a frame's end
  // The core takes an access after its frame has ended and its toggle has passed two synchronizer stages.
  // The section gives no cycle count, so the window spans two core cycles before the end to two ring cycles
  // and four core cycles after it; inside it either flag value is accepted.
  function automatic realtime take_earliest(realtime frame_end);
    return frame_end - 2.0 * core_period;
  endfunction

  function automatic realtime take_latest(realtime frame_end);
    return frame_end + 2.0 * ring_period + 4.0 * core_period;
  endfunction

  // Read chain
  // Every accepted read returns the previous accepted read's value, so each STATUS read is judged when the
  // read after it returns, against the underruns counted up to then.
  bit pending_valid = 0;
  bit [7:0] pending_address = 0;
  realtime pending_end = 0.0;
  realtime pending_clear_earliest = 0.0;
  realtime pending_clear_latest = 0.0;
  bit [31:0] last_status = 0;
  string read_label = "";

  function automatic void judge_status(bit [31:0] value, realtime frame_end, realtime cleared_first,
                                        realtime cleared_last);
    int certain;
    int possible;
    certain = underruns_between(cleared_last + 0.001, take_earliest(frame_end) - 0.001);
    possible = underruns_between(cleared_first, take_latest(frame_end));
    reads_checked++;
    if (value[31:6] !== 0) fail($sformatf("%s: STATUS reads %h, bits 31:6 set", read_label, value));
    if (certain > 0 && value[UNDERRUN_BIT] !== 1'b1) begin
      fail($sformatf("%s: display_underrun reads 0 after %0d underrun cycles since the last clear, the first at %0.1f ns, read frame ending at %0.1f ns",
                     read_label, certain, first_underrun_after(cleared_last), frame_end));
    end else if (possible == 0 && value[UNDERRUN_BIT] !== 1'b0) begin
      fail($sformatf("%s: display_underrun reads 1 with no underrun cycle since the last clear at %0.1f ns, read frame ending at %0.1f ns",
                     read_label, cleared_first, frame_end));
    end else if (certain == 0 && possible > 0) begin
      reads_either++;
      note($sformatf("%s: %0d underrun cycles within the read window, the first %0.1f ns from the frame end, display_underrun %0d accepted either way",
                     read_label, possible, first_underrun_after(cleared_first - 0.001) - frame_end,
                     value[UNDERRUN_BIT]));
    end
    if (value[UNDERRUN_BIT] === 1'b1) reads_one++;
  endfunction

  function automatic realtime first_underrun_after(realtime moment);
    foreach (underrun_times[i]) begin
      if (underrun_times[i] > moment) return underrun_times[i];
    end
    return -1.0;
  endfunction

  // Read one register and judge the value that the read brings back
  task automatic ring_read(bit [7:0] address, output bit [31:0] previous);
    u_ring.read_posted(address, previous);
    if (pending_valid && pending_address == STATUS_ADDRESS) begin
      judge_status(previous, pending_end, pending_clear_earliest, pending_clear_latest);
      last_status = previous;
    end
    if (accepted_op != RING_OP_READ || accepted_address != address) fail("ring monitor lost the read frame");
    pending_valid = 1;
    pending_address = address;
    pending_end = accepted_end;
    pending_clear_earliest = clear_earliest;
    pending_clear_latest = clear_latest;
  endtask

  task automatic read_status(string what, output bit [31:0] value);
    bit [31:0] unused;
    read_label = what;
    ring_read(STATUS_ADDRESS, unused);
    ring_read(UNMAPPED_ADDRESS, value);
  endtask

  // Read STATUS and require the flag at a level the model fixes
  task automatic expect_flag(string what, bit level);
    bit [31:0] value;
    read_status(what, value);
    if (value[UNDERRUN_BIT] !== level) begin
      fail($sformatf("%s: display_underrun reads %b, expected %b", what, value[UNDERRUN_BIT], level));
    end else begin
      note($sformatf("%s: display_underrun %b, %0d underrun cycles in all", what, level, underrun_total));
    end
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] value);
    u_ring.write_register(address, value);
    if (accepted_op != RING_OP_WRITE || accepted_address != address) fail("ring monitor lost the write frame");
  endtask

  // Clear the flag with the display held off, so that no underrun can meet the write
  task automatic clear_flag(string what);
    ready_mode_t mode;
    mode = ready_mode;
    ready_mode = READY_LOW;
    repeat (2) @(negedge clk_core);
    write_register(CONTROL_ADDRESS, 32'h8);
    clear_earliest = take_earliest(accepted_end);
    clear_latest = take_latest(accepted_end);
    repeat (4) @(negedge clk_ring);
    ready_mode = mode;
    expect_flag($sformatf("%s: after CONTROL bit 3", what), 1'b0);
  endtask

  // Disable the display with ready low, then take every word left
  task automatic disable_display(string what);
    int quiet;
    ready_mode = READY_LOW;
    repeat (2) @(negedge clk_core);
    write_register(DISP_CONTROL_ADDRESS, 32'h0);
    repeat (4) @(negedge clk_ring);
    model_enable = 0;
    ready_mode = READY_HIGH;
    quiet = 0;
    while (quiet < 400) begin
      @(negedge clk_core);
      quiet = disp_valid === 1'b1 ? 0 : quiet + 1;
    end
    note($sformatf("%s: display disabled and drained", what));
  endtask

  // Enable the display and watch its fill with ready high
  task automatic enable_display(string what);
    longint fill_before;
    if (disp_valid !== 1'b0) fail($sformatf("%s: a word is offered before the display is enabled", what));
    ready_mode = READY_FILL;
    in_fill = 1;
    fill_before = fill_cycles;
    write_register(DISP_CONTROL_ADDRESS, 32'h1);
    model_enable = 1;
    wait_first_word(what, fill_before);
  endtask

  task automatic wait_first_word(string what, longint fill_before, int least_fill = 8);
    int waited;
    waited = 0;
    while (in_fill && waited < 5000) begin
      @(negedge clk_core);
      waited++;
    end
    if (in_fill) fail($sformatf("%s: no display word within 5000 core cycles", what));
    if (fill_cycles - fill_before < least_fill) begin
      fail($sformatf("%s: only %0d cycles of fill seen with ready high", what, fill_cycles - fill_before));
    end
    fill_phases++;
    note($sformatf("%s: first word after %0d cycles of fill with ready high", what, fill_cycles - fill_before));
  endtask

  // Pulse disp_frame with ready high through the pulse, the restart edge and the fill
  task automatic restart_frame(string what);
    longint fill_before;
    @(negedge clk_core);
    ready_mode = READY_HIGH;
    frame_request = 1;
    repeat (3) @(negedge clk_core);
    ready_mode = READY_FILL;
    in_fill = 1;
    fill_before = fill_cycles;
    wait_first_word(what, fill_before);
  endtask

  // Let the stream refill after a starving phase
  task automatic settle(int cycles);
    ready_mode = READY_PERCENT;
    ready_percent = CALM_PERCENT;
    repeat (cycles) @(negedge clk_core);
  endtask

  // Let the calm stream run and require that it never starves
  task automatic calm_run(string what, int cycles);
    longint starved_before;
    starved_before = underrun_total;
    ready_mode = READY_PERCENT;
    ready_percent = CALM_PERCENT;
    repeat (cycles) @(negedge clk_core);
    if (underrun_total != starved_before) begin
      fail($sformatf("%s: the display starved %0d cycles at %0d%% ready with no other traffic", what,
                     underrun_total - starved_before, CALM_PERCENT));
    end
  endtask

  // Start a large rectangle clear
  task automatic start_clear(int width, int height);
    write_register(8'h50, CLEAR_AREA);
    write_register(8'h51, width);
    write_register(8'h52, 1024);
    write_register(8'h53, height);
    write_register(8'h54, random32());
    write_register(8'h55, random32());
    write_register(CONTROL_ADDRESS, 32'h2);
  endtask

  // Poll STATUS until the flag is set or the clear has ended
  task automatic starve_until_set(string what, output bit seen);
    bit [31:0] value;
    int reads;
    bit [31:0] unused;
    read_label = what;
    seen = 0;
    reads = 0;
    ring_read(STATUS_ADDRESS, unused);
    do begin
      ring_read(STATUS_ADDRESS, value);
      reads++;
      seen = value[UNDERRUN_BIT];
    end while (!seen && value[CLEAR_BIT] && reads < 2000);
    ring_read(UNMAPPED_ADDRESS, value);
    seen = seen || value[UNDERRUN_BIT];
    note($sformatf("%s: flag %0sset after %0d STATUS reads, %0d underrun cycles in all", what, seen ? "" : "not ",
                   reads, underrun_total));
  endtask

  // Wait for the memory side to finish every clear
  task automatic wait_clear_done(string what);
    bit [31:0] value;
    int reads;
    reads = 0;
    do begin
      u_ring.read_register(MEM_STATUS_ADDRESS, value);
      reads++;
    end while (value[1] && reads < 4000);
    pending_valid = 0;
    if (value[1]) fail($sformatf("%s: the clear never ended", what));
  endtask

  // Reset the core domain and follow it in the model
  task automatic core_reset(string what);
    #(core_period * real'(random_range(0, 999)) / 1000.0);
    rst_core_n = 0;
    clear_earliest = $realtime;
    clear_latest = $realtime;
    while (underrun_times.size() > 0 && underrun_times[$] > $realtime) begin
      void'(underrun_times.pop_back());
      underrun_total--;
    end
    model_enable = 0;
    model_armed = 0;
    repeat (random_range(2, 30)) @(negedge clk_core);
    #(core_period * real'(random_range(0, 999)) / 1000.0);
    rst_core_n = 1;
    note($sformatf("%s: core reset released", what));
  endtask

  // Reset the memory domain, with ready high during the reset when starve is set
  task automatic memory_reset(string what, bit starve);
    longint starved_before;
    starved_before = underrun_total;
    ready_mode = starve ? READY_HIGH : READY_LOW;
    #(mem_period * real'(random_range(0, 999)) / 1000.0);
    rst_mem_n = 0;
    repeat (random_range(12, 30)) @(negedge clk_mem);
    #(mem_period * real'(random_range(0, 999)) / 1000.0);
    rst_mem_n = 1;

    // Hold ready low until the stream has restarted and filled, since its restart edge is not seen at the ports
    @(negedge clk_core);
    ready_mode = READY_LOW;
    note($sformatf("%s: memory reset released, %0d underrun cycles during it", what, underrun_total - starved_before));
  endtask

  task automatic after_memory_reset(string what);
    int waited;
    longint fill_before;
    waited = 0;
    while (!memory_initialized && waited < 20000) begin
      @(negedge clk_mem);
      waited++;
    end
    if (!memory_initialized) fail($sformatf("%s: SDRAM not initialized again", what));
    repeat (200) @(negedge clk_core);
    model_armed = 0;
    ready_mode = READY_FILL;
    in_fill = 1;
    fill_before = fill_cycles;
    wait_first_word(what, fill_before, 0);
  endtask

  // Reset the ring alone and check the two reads after it
  task automatic ring_reset(string what, bit level);
    bit [31:0] value;
    bit [31:0] unused;
    u_ring.sync();
    ring_read(UNMAPPED_ADDRESS, unused);
    repeat (2) @(negedge clk_ring);
    #(ring_period * real'(random_range(0, 999)) / 1000.0);
    rst_ring_n = 0;
    repeat (random_range(2, 6)) @(negedge clk_ring);
    #(ring_period * real'(random_range(0, 999)) / 1000.0);
    rst_ring_n = 1;
    pending_valid = 0;

    // First read returns 0 by the ring rules, the second the flag
    read_label = $sformatf("%s: first read after the ring reset", what);
    ring_read(STATUS_ADDRESS, value);
    if (value !== 0) fail($sformatf("%s: first read after a ring reset returns %h, not 0", what, value));
    ring_read(UNMAPPED_ADDRESS, value);
    if (value[UNDERRUN_BIT] !== level) begin
      fail($sformatf("%s: display_underrun reads %b after a ring reset, expected %b", what, value[UNDERRUN_BIT],
                     level));
    end else begin
      note($sformatf("%s: ring reset kept display_underrun at %b", what, level));
    end
  endtask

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
    clear_earliest = $realtime;
    clear_latest = $realtime;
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

  initial begin
    bit seen;
    bit [31:0] value;
    longint starved_before;

    note($sformatf("display underrun test, seed %0d, core period %0.3f ns", seed, core_period));
    power_up();
    expect_flag("power-up: first access", 1'b0);

    // Calm stream, never starved
    note("phase 1: calm display stream");
    enable_display("phase 1");
    calm_run("phase 1", 3000);
    expect_flag("phase 1: calm stream", 1'b0);
    write_register(8'h40, 3000);

    // Starve the display behind a long clear
    note("phase 2: display starved by a clear");
    ready_mode = READY_HIGH;
    start_clear(512, 16);
    starve_until_set("phase 2", seen);
    if (!seen) fail("phase 2: display_underrun never set while the display starved");
    if (underrun_total == 0) fail("phase 2: the clear never starved the display");

    // Keep it set with the calm stream
    note("phase 3: sticky flag");
    ready_mode = READY_PERCENT;
    wait_clear_done("phase 3");
    settle(1000);
    calm_run("phase 3", 2000);
    expect_flag("phase 3: after the calm stream", 1'b1);
    expect_flag("phase 3: once more", 1'b1);

    // Clear it and keep it clear through two fills
    note("phase 4: clear, then the fill after disp_frame and after the enable");
    clear_flag("phase 4");
    restart_frame("phase 4: disp_frame");
    calm_run("phase 4: after disp_frame", 1500);
    expect_flag("phase 4: after the disp_frame fill", 1'b0);
    disable_display("phase 4");
    expect_flag("phase 4: display disabled", 1'b0);
    enable_display("phase 4: enable");
    calm_run("phase 4: after the enable", 1500);
    expect_flag("phase 4: after the enable fill", 1'b0);

    // Core reset in the middle of a starving clear
    note("phase 5: core reset during a starving clear");
    ready_mode = READY_HIGH;
    start_clear(512, 16);
    starve_until_set("phase 5", seen);
    if (!seen) fail("phase 5: display_underrun never set while the display starved");
    repeat (random_range(50, 400)) @(negedge clk_core);
    pending_valid = 0;
    core_reset("phase 5");
    expect_flag("phase 5: first access after the core reset", 1'b0);
    ready_mode = READY_PERCENT;
    wait_clear_done("phase 5");
    expect_flag("phase 5: after the clear", 1'b0);

    // Memory resets, without and with the display asking for words
    note("phase 6: memory resets");
    enable_display("phase 6: enable after the core reset");
    calm_run("phase 6", 1000);
    memory_reset("phase 6: ready low", 1'b0);
    expect_flag("phase 6: first access after the memory reset with ready low", 1'b0);
    after_memory_reset("phase 6: ready low");
    calm_run("phase 6: restarted", 1000);
    expect_flag("phase 6: restarted stream", 1'b0);
    starved_before = underrun_total;
    memory_reset("phase 6: ready high", 1'b1);
    if (underrun_total == starved_before) fail("phase 6: the memory reset starved no cycle with ready high");
    expect_flag("phase 6: first access after the memory reset with ready high", 1'b1);
    after_memory_reset("phase 6: ready high");
    calm_run("phase 6: restarted again", 1000);
    expect_flag("phase 6: after the fill", 1'b1);

    // Ring resets with the flag set and clear
    note("phase 7: ring resets");
    ring_reset("phase 7: flag set", 1'b1);
    clear_flag("phase 7");
    calm_run("phase 7", 500);
    ring_reset("phase 7: flag clear", 1'b0);

    // Calm stream to the end
    note("phase 8: calm display stream");
    calm_run("phase 8", 3000);
    expect_flag("phase 8: calm stream", 1'b0);

    // Report and finish
    u_sdram.final_checks();
    note($sformatf("display: %0d words, %0d fills watched; ring: %0d frames, %0d refused", transfers, fill_phases,
                   u_ring.frames_sent, u_ring.frames_refused));
    note($sformatf("STATUS reads judged: %0d, %0d with the flag set, %0d inside the read window", reads_checked,
                   reads_one, reads_either));
    $display("FIGURE underrun_cycles %0d", underrun_total);
    $display("FIGURE underrun_reads %0d", reads_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else if (reads_one == 0) begin
      $display("BENCH FAIL: %0d errors, display_underrun never read 1 in %0d STATUS reads after %0d underrun cycles",
               errors, reads_checked, underrun_total);
      $fatal(1, "bench failed");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
