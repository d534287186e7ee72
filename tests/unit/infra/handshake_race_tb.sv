// Reset against register access testbench

`timescale 1ns / 1ps

module handshake_race_tb;

  localparam int RESETS = 200;
  localparam logic [15:0] CODE = 16'hA5C3;

  realtime ring_period = 40.0;
  realtime target_period = 13.333;
  int seed = 1;
  int errors = 0;
  int writes = 0;
  int reads = 0;
  int races = 0;
  int race_issues = 0;
  int race_answers = 0;
  int hold_percent = 0;
  int held = 0;
  string race_mode = "mix";

  logic ring_clk = 1'b0;
  logic target_clk = 1'b0;
  logic rst_ring_async_n = 1'b0;
  logic rst_target_async_n = 1'b0;
  logic ring_rst_n;
  logic target_rst_n;
  logic ring_run;
  logic ring_clear;
  logic target_run;
  logic target_clear;

  logic        start;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] wdata;
  logic        busy;
  logic        done;
  logic [31:0] rdata;
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_hold = 1'b0;

  fbc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_async_n(rst_ring_async_n),
    .scan_mode(1'b0),
    .rst_sync_n(ring_rst_n)
  );

  fbc_reset_sync u_target_reset (
    .clk(target_clk),
    .rst_async_n(rst_target_async_n),
    .scan_mode(1'b0),
    .rst_sync_n(target_rst_n)
  );

  fbc_link_ctrl u_link (
    .scan_mode(1'b0),
    .master_clk(ring_clk),
    .master_rst_async_n(rst_ring_async_n),
    .master_rst_n(ring_rst_n),
    .master_run(ring_run),
    .master_clear(ring_clear),
    .slave_clk(target_clk),
    .slave_rst_async_n(rst_target_async_n),
    .slave_rst_n(target_rst_n),
    .slave_run(target_run),
    .slave_clear(target_clear)
  );

  fbc_reg_handshake u_access (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_run(ring_run),
    .ring_clear(ring_clear),
    .start(start),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .busy(busy),
    .done(done),
    .rdata(rdata),
    .target_clk(target_clk),
    .target_run(target_run),
    .target_clear(target_clear),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_hold(acc_hold)
  );

  // Shadows of each side for the race model
  // At the edge that a reset assertion meets, a shadow holds a copy of that
  // side and takes the edge with the inputs from before the reset. Every bit
  // of a flop without a reset on that side then keeps either its own value
  // or the shadow's, as a flop does whose input changes inside its sampling
  // window. Flops with a reset are cleared by it either way.
  logic        shadow_run;
  logic        shadow_start;
  logic        shadow_write;
  logic [7:0]  shadow_addr;
  logic [31:0] shadow_wdata;
  logic        shadow_target_run;
  logic [31:0] shadow_rdata;

  fbc_reg_handshake u_shadow (
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_run(shadow_run),
    .ring_clear(ring_clear),
    .start(shadow_start),
    .write(shadow_write),
    .addr(shadow_addr),
    .wdata(shadow_wdata),
    .busy(),
    .done(),
    .rdata(),
    .target_clk(1'b0),
    .target_run(1'b0),
    .target_clear(1'b0),
    .acc_valid(),
    .acc_write(),
    .acc_addr(),
    .acc_wdata(),
    .acc_rdata(32'd0),
    .acc_hold(1'b0)
  );

  fbc_reg_handshake u_target_shadow (
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .ring_run(1'b0),
    .ring_clear(1'b0),
    .start(1'b0),
    .write(1'b0),
    .addr(8'd0),
    .wdata(32'd0),
    .busy(),
    .done(),
    .rdata(),
    .target_clk(target_clk),
    .target_run(shadow_target_run),
    .target_clear(target_clear),
    .acc_valid(),
    .acc_write(),
    .acc_addr(),
    .acc_wdata(),
    .acc_rdata(shadow_rdata),
    .acc_hold(acc_hold)
  );

  // Run both clocks with a random phase between them
  initial begin
    #(real'($urandom_range(40000)) * 0.001);
    forever begin
      #(ring_period / 2.0);
      ring_clk = !ring_clk;
    end
  end

  initial begin
    #(real'($urandom_range(13333)) * 0.001);
    forever begin
      #(target_period / 2.0);
      target_clk = !target_clk;
    end
  end

  task automatic fail(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // Issue numbered register writes and reads from flops with an asynchronous reset
  // The number sits in the address and twice in the data, so a torn write
  // shows. Each ring reset skips a number, so a write that may have been
  // issued at the reset edge is never issued again.
  logic [15:0] number = 16'd1;

  always @(negedge rst_ring_async_n) begin
    number = number + 1'b1;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      start <= 1'b0;
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
    end else begin
      if (start && !busy && write) begin
        number = number + 1'b1;
      end
      if (!busy && !start && $urandom_range(3) != 0) begin
        start <= 1'b1;
        if ($urandom_range(2) != 0) begin
          write <= 1'b1;
          addr <= number[7:0];
        end else begin
          write <= 1'b0;
          addr <= number[7:0] - 8'($urandom_range(3, 1));
        end
        wdata <= {number, number ^ CODE};
      end else begin
        start <= 1'b0;
      end
    end
  end

  // Hold due accesses at random in the target domain
  always @(posedge target_clk) begin
    if (u_access.access_due && acc_hold) begin
      held++;
    end
    if (hold_percent != 0) begin
      acc_hold <= $urandom_range(99) < hold_percent;
    end
  end

  // Keep target registers that a target reset clears
  logic [31:0] registers [256];

  always @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      for (int k = 0; k < 256; k++) begin
        registers[k] <= '0;
      end
    end else if (acc_valid && acc_write) begin
      registers[acc_addr] <= acc_wdata;
    end
  end

  assign acc_rdata = registers[acc_addr];

  // Check every write that reaches the target and every read answered
  // A write must be whole and newer than the last one. A read returns a whole
  // word of its own address, or zero after a target reset.
  logic [15:0] last = '0;

  always @(posedge ring_clk) begin
    if (done && !write) begin
      reads++;
      if ($isunknown(rdata)) begin
        fail("ring read an unknown word");
      end else if (rdata != '0 && (rdata[15:0] != (rdata[31:16] ^ CODE) || rdata[23:16] != addr)) begin
        fail($sformatf("ring read a torn word %h from %h", rdata, addr));
      end
    end
  end

  always @(posedge target_clk) begin
    if (acc_valid && acc_write) begin
      writes++;
      if ($isunknown({acc_addr, acc_wdata})) begin
        fail("target took an unknown access");
      end else if (acc_wdata[15:0] != (acc_wdata[31:16] ^ CODE) || acc_addr != acc_wdata[23:16]) begin
        fail($sformatf("target took a torn write of %h to %h after %0d", acc_wdata, acc_addr, last));
      end else if (acc_wdata[31:16] <= last || acc_wdata[31:16] >= number) begin
        fail($sformatf("target took write %0d after %0d", acc_wdata[31:16], last));
      end else begin
        last = acc_wdata[31:16];
      end
    end
  end

  // Keep each bit from after the edge or, at random, from the shadow
  function automatic logic [31:0] mix(input logic [31:0] after_reset, input logic [31:0] before_reset);
    logic [31:0] keep;
    keep = $urandom;
    return (after_reset & keep) | (before_reset & ~keep);
  endfunction

  // Assert the ring reset a given time before a ring edge
  // A reset that meets an edge at which an access is issued is raced, and the
  // link state may also step a cycle late, as its own comment allows. With
  // +race=off the edge sees the reset as a simulator does. +race=toggle also
  // toggles the request at the edge that holds the bus, as a handshake does
  // that sends both at once, and must fail; the target side does the same
  // with its acknowledge.
  task automatic reset_ring(input realtime lead, input bit race);
    logic [1:0] state_before;
    logic [1:0] seen_before;
    logic toggle_before;
    logic issue_before;
    int tries;
    tries = 0;
    forever begin
      @(posedge ring_clk);
      #(ring_period - lead - 0.02);
      if (!race || u_access.issue || tries == 200) begin
        break;
      end
      tries++;
    end
    shadow_run = ring_run;
    shadow_start = start;
    shadow_write = write;
    shadow_addr = addr;
    shadow_wdata = wdata;
    u_shadow.pending = u_access.pending;
    u_shadow.issued = u_access.issued;
    u_shadow.request_toggle = u_access.request_toggle;
    u_shadow.held_write = u_access.held_write;
    u_shadow.held_addr = u_access.held_addr;
    u_shadow.held_wdata = u_access.held_wdata;
    u_shadow.u_ack_sync.stage1 = u_access.u_ack_sync.stage1;
    u_shadow.u_ack_sync.stage2 = u_access.u_ack_sync.stage2;
    state_before = u_link.master_state;
    seen_before = u_link.slave_seen;
    toggle_before = u_access.request_toggle;
    #0.01;
    rst_ring_async_n = 1'b0;
    issue_before = u_shadow.issue;
    if (race) begin
      races++;
      race_issues += issue_before;
      @(posedge ring_clk);
      #0.005;
      if (race_mode != "off") begin
        u_access.request_toggle = mix(u_access.request_toggle, u_shadow.request_toggle);
        u_access.held_write = mix(u_access.held_write, u_shadow.held_write);
        u_access.held_addr = mix(u_access.held_addr, u_shadow.held_addr);
        u_access.held_wdata = mix(u_access.held_wdata, u_shadow.held_wdata);
        u_access.u_ack_sync.stage1 = mix(u_access.u_ack_sync.stage1, u_shadow.u_ack_sync.stage1);
        u_access.u_ack_sync.stage2 = mix(u_access.u_ack_sync.stage2, u_shadow.u_ack_sync.stage2);
        if (race_mode == "toggle" && issue_before) begin
          u_access.request_toggle = !toggle_before;
        end
        if (state_before == 2'b00 && seen_before == 2'b00 && $urandom_range(1) == 1) begin
          u_link.master_state = state_before;
        end
      end
    end
    #(real'($urandom_range(20000, 500)) * 0.01);
    rst_ring_async_n = 1'b1;
  endtask

  // Assert the target reset a given time before a target edge
  // A reset that meets an edge at which a read is answered is raced.
  task automatic reset_target(input realtime lead, input bit race);
    logic [1:0] state_before;
    logic [1:0] seen_before;
    logic ack_before;
    logic answer_before;
    int tries;
    tries = 0;
    forever begin
      @(posedge target_clk);
      #(target_period - lead - 0.02);
      if (!race || (u_access.answer_due && !u_access.acc_write) || tries == 200) begin
        break;
      end
      tries++;
    end
    shadow_target_run = target_run;
    shadow_rdata = acc_rdata;
    u_target_shadow.request_last = u_access.request_last;
    u_target_shadow.access_due = u_access.access_due;
    u_target_shadow.acc_write = u_access.acc_write;
    u_target_shadow.acc_addr = u_access.acc_addr;
    u_target_shadow.acc_wdata = u_access.acc_wdata;
    u_target_shadow.answer_wait = u_access.answer_wait;
    u_target_shadow.answer_due = u_access.answer_due;
    u_target_shadow.ack_toggle = u_access.ack_toggle;
    u_target_shadow.held_rdata = u_access.held_rdata;
    u_target_shadow.u_request_sync.stage1 = u_access.u_request_sync.stage1;
    u_target_shadow.u_request_sync.stage2 = u_access.u_request_sync.stage2;
    state_before = u_link.slave_state;
    seen_before = u_link.master_seen;
    ack_before = u_access.ack_toggle;
    answer_before = u_access.answer_due;
    #0.01;
    rst_target_async_n = 1'b0;
    if (race) begin
      races++;
      race_answers += answer_before;
      @(posedge target_clk);
      #0.005;
      if (race_mode != "off") begin
        u_access.request_last = mix(u_access.request_last, u_target_shadow.request_last);
        u_access.access_due = mix(u_access.access_due, u_target_shadow.access_due);
        u_access.acc_write = mix(u_access.acc_write, u_target_shadow.acc_write);
        u_access.acc_addr = mix(u_access.acc_addr, u_target_shadow.acc_addr);
        u_access.acc_wdata = mix(u_access.acc_wdata, u_target_shadow.acc_wdata);
        u_access.answer_wait = mix(u_access.answer_wait, u_target_shadow.answer_wait);
        u_access.answer_due = mix(u_access.answer_due, u_target_shadow.answer_due);
        u_access.ack_toggle = mix(u_access.ack_toggle, u_target_shadow.ack_toggle);
        u_access.held_rdata = mix(u_access.held_rdata, u_target_shadow.held_rdata);
        u_access.u_request_sync.stage1 = mix(u_access.u_request_sync.stage1, u_target_shadow.u_request_sync.stage1);
        u_access.u_request_sync.stage2 = mix(u_access.u_request_sync.stage2, u_target_shadow.u_request_sync.stage2);
        if (race_mode == "toggle" && answer_before) begin
          u_access.ack_toggle = !ack_before;
        end
        if (state_before == 2'b00 && seen_before == 2'b00 && $urandom_range(1) == 1) begin
          u_link.slave_state = state_before;
        end
      end
    end
    #(real'($urandom_range(6000, 200)) * 0.01);
    rst_target_async_n = 1'b1;
  endtask

  // Wait for both sides to run, or report a deadlock
  task automatic wait_running(input string after);
    realtime limit;
    limit = $realtime + 60.0 * (ring_period + target_period);
    while (!(ring_run && target_run) && $realtime < limit) begin
      #1.0;
    end
    if (!(ring_run && target_run)) begin
      fail($sformatf("link still stopped long after %s", after));
    end
  endtask

  // Reset each side in turn, raced at an edge or at each phase of its clock
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end
    void'($value$plusargs("ring_period=%f", ring_period));
    void'($value$plusargs("target_period=%f", target_period));
    void'($value$plusargs("race=%s", race_mode));
    void'($value$plusargs("hold=%d", hold_percent));
    $display("handshake race: seed %0d, ring period %0.3f ns, target period %0.3f ns, race %s, hold %0d%%", seed,
             ring_period, target_period, race_mode, hold_percent);

    #(3.0 * ring_period);
    rst_ring_async_n = 1'b1;
    #(real'($urandom_range(20000)) * 0.001);
    rst_target_async_n = 1'b1;
    wait_running("power-up");

    for (int i = 0; i < RESETS; i++) begin
      #(real'($urandom_range(400, 100)) * ring_period * 0.1);
      case (i % 4)
        0: reset_ring(0.0, 1'b1);
        1: reset_target(0.0, 1'b1);
        2: reset_ring(real'((i / 4) % 40) * ring_period / 40.0, 1'b0);
        default: reset_target(real'((i / 4) % 40) * target_period / 40.0, 1'b0);
      endcase
      wait_running($sformatf("reset %0d", i));
      if ((i + 1) % 50 == 0) begin
        $display("handshake race: %0d resets, %0d raced with %0d issues and %0d answers, %0d writes, %0d reads, %0d held cycles, %0d errors",
                 i + 1, races, race_issues, race_answers, writes, reads, held, errors);
      end
    end
    #(40.0 * ring_period);

    if (errors == 0 && writes > 200 && reads > 100 && race_issues > RESETS / 8 && race_answers > RESETS / 8
        && (hold_percent == 0 || held > 100)) begin
      $display("HANDSHAKE RACE PASS: %0d resets, %0d raced with an issue and %0d with an answer, %0d writes and %0d reads checked",
               RESETS, race_issues, race_answers, writes, reads);
      $finish;
    end else begin
      $fatal(1, "HANDSHAKE RACE FAIL: %0d errors, %0d raced with an issue and %0d with an answer, %0d writes checked",
             errors, race_issues, race_answers, writes);
    end
  end

  // Stop a hung run
  initial begin
    #5ms;
    $fatal(1, "HANDSHAKE RACE FAIL: watchdog expired");
  end

endmodule
