// Reset against push testbench

`timescale 1ns / 1ps

module reset_race_tb;

  localparam int RESETS = 400;
  localparam int PHASES = 40;
  localparam int WIDTH = 32;
  localparam logic [15:0] CODE = 16'hA5C3;

  realtime master_period = 13.333;
  realtime slave_period = 10.0;
  int seed = 1;
  int errors = 0;
  int checks = 0;
  int races = 0;
  int race_pushes = 0;
  string race_mode = "mix";

  logic master_clk = 1'b0;
  logic slave_clk = 1'b0;
  logic master_rst_async_n = 1'b0;
  logic slave_rst_async_n = 1'b0;
  logic master_rst_n;
  logic slave_rst_n;
  logic master_run;
  logic master_clear;
  logic slave_run;
  logic slave_clear;

  // Master to slave FIFO
  logic             down_push;
  logic [WIDTH-1:0] down_data;
  logic             down_full;
  logic             down_pop;
  logic [WIDTH-1:0] down_head;
  logic             down_empty;

  // Slave to master FIFO
  logic             up_push;
  logic [WIDTH-1:0] up_data;
  logic             up_full;
  logic             up_pop;
  logic [WIDTH-1:0] up_head;
  logic             up_empty;

  fbc_reset_sync u_master_reset (
    .clk(master_clk),
    .rst_async_n(master_rst_async_n),
    .scan_mode(1'b0),
    .rst_sync_n(master_rst_n)
  );

  fbc_reset_sync u_slave_reset (
    .clk(slave_clk),
    .rst_async_n(slave_rst_async_n),
    .scan_mode(1'b0),
    .rst_sync_n(slave_rst_n)
  );

  fbc_link_ctrl u_link (
    .scan_mode(1'b0),
    .master_clk(master_clk),
    .master_rst_async_n(master_rst_async_n),
    .master_rst_n(master_rst_n),
    .master_run(master_run),
    .master_clear(master_clear),
    .slave_clk(slave_clk),
    .slave_rst_async_n(slave_rst_async_n),
    .slave_rst_n(slave_rst_n),
    .slave_run(slave_run),
    .slave_clear(slave_clear)
  );

  fbc_cdc_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(8)
  ) u_down (
    .test_enable(1'b0),
    .wr_clk(master_clk),
    .wr_run(master_run),
    .wr_clear(master_clear),
    .wr_push(down_push),
    .wr_data(down_data),
    .wr_full(down_full),
    .wr_free(),
    .wr_ptr(),
    .wr_rd_ptr_seen(),
    .rd_clk(slave_clk),
    .rd_run(slave_run),
    .rd_clear(slave_clear),
    .rd_pop(down_pop),
    .rd_data(down_head),
    .rd_empty(down_empty),
    .rd_count()
  );

  fbc_cdc_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(4)
  ) u_up (
    .test_enable(1'b0),
    .wr_clk(slave_clk),
    .wr_run(slave_run),
    .wr_clear(slave_clear),
    .wr_push(up_push),
    .wr_data(up_data),
    .wr_full(up_full),
    .wr_free(),
    .wr_ptr(),
    .wr_rd_ptr_seen(),
    .rd_clk(master_clk),
    .rd_run(master_run),
    .rd_clear(master_clear),
    .rd_pop(up_pop),
    .rd_data(up_head),
    .rd_empty(up_empty),
    .rd_count()
  );

  // Shadow FIFOs for the race model
  // At an edge that a reset assertion meets, each shadow holds the copy of one
  // side's flops and takes that edge with the inputs from before the reset.
  // Every bit of the real side then keeps either its own value or the
  // shadow's, as a flop does whose input changes inside its sampling window.
  logic             shadow_down_run;
  logic             shadow_down_push;
  logic [WIDTH-1:0] shadow_down_data;
  logic             shadow_down_pop;
  logic             shadow_up_run;
  logic             shadow_up_push;
  logic [WIDTH-1:0] shadow_up_data;
  logic             shadow_up_pop;
  logic             shadow_master_run;
  logic             shadow_slave_run;

  fbc_cdc_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(8)
  ) u_down_shadow (
    .test_enable(1'b0),
    .wr_clk(master_clk),
    .wr_run(shadow_master_run),
    .wr_clear(master_clear),
    .wr_push(shadow_down_push),
    .wr_data(shadow_down_data),
    .wr_full(),
    .wr_free(),
    .wr_ptr(),
    .wr_rd_ptr_seen(),
    .rd_clk(slave_clk),
    .rd_run(shadow_slave_run),
    .rd_clear(slave_clear),
    .rd_pop(shadow_down_pop),
    .rd_data(),
    .rd_empty(),
    .rd_count()
  );

  fbc_cdc_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(4)
  ) u_up_shadow (
    .test_enable(1'b0),
    .wr_clk(slave_clk),
    .wr_run(shadow_slave_run),
    .wr_clear(slave_clear),
    .wr_push(shadow_up_push),
    .wr_data(shadow_up_data),
    .wr_full(),
    .wr_free(),
    .wr_ptr(),
    .wr_rd_ptr_seen(),
    .rd_clk(master_clk),
    .rd_run(shadow_master_run),
    .rd_clear(master_clear),
    .rd_pop(shadow_up_pop),
    .rd_data(),
    .rd_empty(),
    .rd_count()
  );

  // Run both clocks with a random phase between them
  initial begin
    #(real'($urandom_range(10000)) * 0.001);
    forever begin
      #(master_period / 2.0);
      master_clk = !master_clk;
    end
  end

  initial begin
    #(real'($urandom_range(10000)) * 0.001);
    forever begin
      #(slave_period / 2.0);
      slave_clk = !slave_clk;
    end
  end

  task automatic fail(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // Code a word so that a torn one shows
  function automatic logic [WIDTH-1:0] encode(input logic [15:0] number);
    return {number, number ^ CODE};
  endfunction

  function automatic bit valid_word(input logic [WIDTH-1:0] word);
    return word[15:0] == (word[31:16] ^ CODE);
  endfunction

  // Push numbered words from flops with an asynchronous reset
  // Each reset of the writer skips a number, so a word that may have been
  // taken at the reset edge is never pushed again.
  logic [15:0] down_number = 16'd1;
  logic [15:0] up_number = 16'd1;

  always @(negedge master_rst_async_n) begin
    down_number = down_number + 1'b1;
  end

  always @(negedge slave_rst_async_n) begin
    up_number = up_number + 1'b1;
  end

  always @(posedge master_clk or negedge master_rst_n) begin
    if (!master_rst_n) begin
      down_push <= 1'b0;
      down_data <= '0;
    end else begin
      if (down_push && !down_full) begin
        down_number = down_number + 1'b1;
      end
      down_push <= $urandom_range(7) != 0;
      down_data <= encode(down_number);
    end
  end

  always @(posedge slave_clk or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      up_push <= 1'b0;
      up_data <= '0;
    end else begin
      if (up_push && !up_full) begin
        up_number = up_number + 1'b1;
      end
      up_push <= $urandom_range(7) != 0;
      up_data <= encode(up_number);
    end
  end

  // Pop from flops with an asynchronous reset and check every word
  // A popped word must be whole and newer than the last one. Numbers may be
  // skipped only across a clear of the reader, which every round brings.
  logic [15:0] down_last = '0;
  logic [15:0] up_last = '0;
  bit down_gap = 1'b1;
  bit up_gap = 1'b1;

  task automatic check_word(input string side, input logic [WIDTH-1:0] word, inout logic [15:0] last,
                            inout bit gap, input logic [15:0] next);
    checks++;
    if ($isunknown(word)) begin
      fail($sformatf("%s popped an unknown word", side));
    end else if (!valid_word(word)) begin
      fail($sformatf("%s popped a torn word %h after %0d", side, word, last));
    end else if (word[31:16] >= next) begin
      fail($sformatf("%s popped %0d, never offered", side, word[31:16]));
    end else if (word[31:16] <= last) begin
      fail($sformatf("%s popped %0d after %0d", side, word[31:16], last));
    end else if (!gap && word[31:16] != last + 1'b1) begin
      fail($sformatf("%s popped %0d after %0d without a round", side, word[31:16], last));
    end
    if (!$isunknown(word) && valid_word(word) && word[31:16] > last) begin
      last = word[31:16];
    end
    gap = 1'b0;
  endtask

  always @(posedge slave_clk) begin
    if (slave_clear) begin
      down_gap = 1'b1;
    end
  end

  always @(posedge master_clk) begin
    if (master_clear) begin
      up_gap = 1'b1;
    end
  end

  always @(posedge slave_clk or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      down_pop <= 1'b0;
    end else begin
      if (down_pop && !down_empty) begin
        check_word("slave", down_head, down_last, down_gap, down_number);
      end
      down_pop <= $urandom_range(7) != 0;
    end
  end

  always @(posedge master_clk or negedge master_rst_n) begin
    if (!master_rst_n) begin
      up_pop <= 1'b0;
    end else begin
      if (up_pop && !up_empty) begin
        check_word("master", up_head, up_last, up_gap, up_number);
      end
      up_pop <= $urandom_range(7) != 0;
    end
  end

  // Copy one side's flops into its shadow
  task automatic copy_master_side();
    u_down_shadow.write_binary = u_down.write_binary;
    u_down_shadow.write_gray = u_down.write_gray;
    for (int k = 0; k < 8; k++) begin
      u_down_shadow.storage[k] = u_down.storage[k];
    end
    u_down_shadow.u_read_pointer_sync.stage1 = u_down.u_read_pointer_sync.stage1;
    u_down_shadow.u_read_pointer_sync.stage2 = u_down.u_read_pointer_sync.stage2;
    u_up_shadow.read_binary = u_up.read_binary;
    u_up_shadow.read_gray = u_up.read_gray;
    u_up_shadow.u_write_pointer_sync.stage1 = u_up.u_write_pointer_sync.stage1;
    u_up_shadow.u_write_pointer_sync.stage2 = u_up.u_write_pointer_sync.stage2;
  endtask

  task automatic copy_slave_side();
    u_up_shadow.write_binary = u_up.write_binary;
    u_up_shadow.write_gray = u_up.write_gray;
    for (int k = 0; k < 4; k++) begin
      u_up_shadow.storage[k] = u_up.storage[k];
    end
    u_up_shadow.u_read_pointer_sync.stage1 = u_up.u_read_pointer_sync.stage1;
    u_up_shadow.u_read_pointer_sync.stage2 = u_up.u_read_pointer_sync.stage2;
    u_down_shadow.read_binary = u_down.read_binary;
    u_down_shadow.read_gray = u_down.read_gray;
    u_down_shadow.u_write_pointer_sync.stage1 = u_down.u_write_pointer_sync.stage1;
    u_down_shadow.u_write_pointer_sync.stage2 = u_down.u_write_pointer_sync.stage2;
  endtask

  // Keep each bit from after the edge or, at random, from the shadow
  function automatic logic [63:0] mix(input logic [63:0] after_reset, input logic [63:0] before_reset);
    logic [63:0] keep;
    keep = {$urandom, $urandom};
    return (after_reset & keep) | (before_reset & ~keep);
  endfunction

  task automatic mix_master_side();
    u_down.write_binary = mix(u_down.write_binary, u_down_shadow.write_binary);
    u_down.write_gray = mix(u_down.write_gray, u_down_shadow.write_gray);
    for (int k = 0; k < 8; k++) begin
      u_down.storage[k] = mix(u_down.storage[k], u_down_shadow.storage[k]);
    end
    u_down.u_read_pointer_sync.stage1 = mix(u_down.u_read_pointer_sync.stage1, u_down_shadow.u_read_pointer_sync.stage1);
    u_down.u_read_pointer_sync.stage2 = mix(u_down.u_read_pointer_sync.stage2, u_down_shadow.u_read_pointer_sync.stage2);
    u_up.read_binary = mix(u_up.read_binary, u_up_shadow.read_binary);
    u_up.read_gray = mix(u_up.read_gray, u_up_shadow.read_gray);
    u_up.u_write_pointer_sync.stage1 = mix(u_up.u_write_pointer_sync.stage1, u_up_shadow.u_write_pointer_sync.stage1);
    u_up.u_write_pointer_sync.stage2 = mix(u_up.u_write_pointer_sync.stage2, u_up_shadow.u_write_pointer_sync.stage2);
  endtask

  task automatic mix_slave_side();
    u_up.write_binary = mix(u_up.write_binary, u_up_shadow.write_binary);
    u_up.write_gray = mix(u_up.write_gray, u_up_shadow.write_gray);
    for (int k = 0; k < 4; k++) begin
      u_up.storage[k] = mix(u_up.storage[k], u_up_shadow.storage[k]);
    end
    u_up.u_read_pointer_sync.stage1 = mix(u_up.u_read_pointer_sync.stage1, u_up_shadow.u_read_pointer_sync.stage1);
    u_up.u_read_pointer_sync.stage2 = mix(u_up.u_read_pointer_sync.stage2, u_up_shadow.u_read_pointer_sync.stage2);
    u_down.read_binary = mix(u_down.read_binary, u_down_shadow.read_binary);
    u_down.read_gray = mix(u_down.read_gray, u_down_shadow.read_gray);
    u_down.u_write_pointer_sync.stage1 = mix(u_down.u_write_pointer_sync.stage1, u_down_shadow.u_write_pointer_sync.stage1);
    u_down.u_write_pointer_sync.stage2 = mix(u_down.u_write_pointer_sync.stage2, u_down_shadow.u_write_pointer_sync.stage2);
  endtask

  // Hold the shadow inputs at their values from before the reset
  task automatic freeze_inputs();
    shadow_master_run = master_run;
    shadow_slave_run = slave_run;
    shadow_down_push = down_push;
    shadow_down_data = down_data;
    shadow_down_pop = down_pop;
    shadow_up_push = up_push;
    shadow_up_data = up_data;
    shadow_up_pop = up_pop;
  endtask

  // Assert one reset a given time before an edge of its own clock
  // A reset that meets the edge is raced: the FIFO flops of that side take
  // a random mix of the values before and after it, and the link state may
  // step a cycle late, as its own comment allows. With +race=off the edge
  // sees the reset as a simulator does, and nothing is mixed. +race=publish
  // also shows the reader the mixed binary pointer at once, which a FIFO
  // that publishes the pointer of its last push would do, and must fail.
  task automatic reset_master(input realtime lead, input bit race);
    logic [1:0] state_before;
    logic [1:0] seen_before;
    int tries;
    tries = 0;
    forever begin
      @(posedge master_clk);
      #(master_period - lead - 0.02);
      if (!race || (u_down.push && u_up.pop) || tries == 20) begin
        break;
      end
      tries++;
    end
    freeze_inputs();
    copy_master_side();
    state_before = u_link.master_state;
    seen_before = u_link.slave_seen;
    #0.01;
    master_rst_async_n = 1'b0;
    if (race) begin
      races++;
      race_pushes += u_down_shadow.push;
      @(posedge master_clk);
      #0.005;
      if (race_mode != "off") begin
        mix_master_side();
      end
      if (race_mode == "publish") begin
        u_down.write_gray = u_down.write_binary ^ (u_down.write_binary >> 1);
      end
      if (race_mode != "off" && state_before == 2'b00 && seen_before == 2'b00 && $urandom_range(1) == 1) begin
        u_link.master_state = state_before;
      end
    end
    #(real'($urandom_range(6000, 200)) * 0.01);
    master_rst_async_n = 1'b1;
  endtask

  task automatic reset_slave(input realtime lead, input bit race);
    logic [1:0] state_before;
    logic [1:0] seen_before;
    int tries;
    tries = 0;
    forever begin
      @(posedge slave_clk);
      #(slave_period - lead - 0.02);
      if (!race || (u_up.push && u_down.pop) || tries == 20) begin
        break;
      end
      tries++;
    end
    freeze_inputs();
    copy_slave_side();
    state_before = u_link.slave_state;
    seen_before = u_link.master_seen;
    #0.01;
    slave_rst_async_n = 1'b0;
    if (race) begin
      races++;
      race_pushes += u_up_shadow.push;
      @(posedge slave_clk);
      #0.005;
      if (race_mode != "off") begin
        mix_slave_side();
      end
      if (race_mode == "publish") begin
        u_up.write_gray = u_up.write_binary ^ (u_up.write_binary >> 1);
      end
      if (race_mode != "off" && state_before == 2'b00 && seen_before == 2'b00 && $urandom_range(1) == 1) begin
        u_link.slave_state = state_before;
      end
    end
    #(real'($urandom_range(6000, 200)) * 0.01);
    slave_rst_async_n = 1'b1;
  endtask

  // Wait for both sides to run, or report a deadlock
  task automatic wait_running(input string after);
    realtime limit;
    limit = $realtime + 60.0 * (master_period + slave_period);
    while (!(master_run && slave_run) && $realtime < limit) begin
      #1.0;
    end
    if (!(master_run && slave_run)) begin
      fail($sformatf("link still stopped long after %s", after));
    end
  endtask

  // Reset each side in turn, raced at an edge or at each phase of its clock
  initial begin
    int phase;
    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end
    void'($value$plusargs("master_period=%f", master_period));
    void'($value$plusargs("slave_period=%f", slave_period));
    void'($value$plusargs("race=%s", race_mode));
    $display("reset race: seed %0d, master period %0.3f ns, slave period %0.3f ns, race %s", seed, master_period,
             slave_period, race_mode);

    #(3.0 * master_period);
    master_rst_async_n = 1'b1;
    #(real'($urandom_range(20000)) * 0.001);
    slave_rst_async_n = 1'b1;
    wait_running("power-up");

    for (int i = 0; i < RESETS; i++) begin
      #(real'($urandom_range(600, 100)) * slave_period * 0.1);
      phase = (i / 4) % PHASES;
      case (i % 4)
        0: reset_master(0.0, 1'b1);
        1: reset_slave(0.0, 1'b1);
        2: reset_master(real'(phase) * master_period / PHASES, 1'b0);
        default: reset_slave(real'(phase) * slave_period / PHASES, 1'b0);
      endcase
      wait_running($sformatf("reset %0d", i));
      if ((i + 1) % 100 == 0) begin
        $display("reset race: %0d resets, %0d raced with %0d pushes in flight, %0d words checked, %0d errors",
                 i + 1, races, race_pushes, checks, errors);
      end
    end
    #(40.0 * master_period);

    if (errors == 0 && checks > 1000 && race_pushes > RESETS / 4) begin
      $display("RESET RACE PASS: %0d resets, %0d raced with a push, %0d words checked", RESETS, race_pushes, checks);
      $finish;
    end else begin
      $fatal(1, "RESET RACE FAIL: %0d errors, %0d raced with a push, %0d words checked", errors, race_pushes, checks);
    end
  end

  // Stop a hung run
  initial begin
    #5ms;
    $fatal(1, "RESET RACE FAIL: watchdog expired");
  end

endmodule
