// Register ring testbench

`timescale 1ns / 1ps

module ring_tb;

  localparam realtime RING_PERIOD = 40.0;
  localparam realtime CORE_PERIOD = 13.333;
  localparam realtime MEM_PERIOD = 10.0;
  localparam logic [5:0] NODE = 6'h2A;

  int seed = 1;
  int errors = 0;
  int frames = 0;
  int refusals = 0;
  string break_mode = "";
  logic core_hold = 1'b0;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic ring_rst_n;
  logic core_rst_n;
  logic mem_rst_n;

  logic [7:0] ring_in_data = '0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_valid;

  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        core_start;
  logic        core_busy;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        mem_start;
  logic        mem_busy;
  logic        mem_done;
  logic [31:0] mem_rdata;

  logic ring_core_run;
  logic ring_core_clear;
  logic core_run;
  logic core_clear;
  logic ring_mem_run;
  logic ring_mem_clear;
  logic mem_run;
  logic mem_clear;

  logic        core_acc_valid;
  logic        core_acc_write;
  logic [7:0]  core_acc_addr;
  logic [31:0] core_acc_wdata;
  logic [31:0] core_acc_rdata;
  logic        mem_acc_valid;
  logic        mem_acc_write;
  logic [7:0]  mem_acc_addr;
  logic [31:0] mem_acc_wdata;
  logic [31:0] mem_acc_rdata;

  // Run the three clocks
  initial begin
    #(real'($urandom_range(40000)) * 0.001);
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  initial begin
    #(real'($urandom_range(13333)) * 0.001);
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(real'($urandom_range(10000)) * 0.001);
    forever #(MEM_PERIOD / 2.0) mem_clk = !mem_clk;
  end

  fbc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_async_n(rst_ring_n),
    .scan_mode(1'b0),
    .rst_sync_n(ring_rst_n)
  );

  fbc_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_async_n(rst_core_n),
    .scan_mode(1'b0),
    .rst_sync_n(core_rst_n)
  );

  fbc_reset_sync u_mem_reset (
    .clk(mem_clk),
    .rst_async_n(rst_mem_n),
    .scan_mode(1'b0),
    .rst_sync_n(mem_rst_n)
  );

  fbc_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .core_start(core_start),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .mem_start(mem_start),
    .mem_busy(mem_busy),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata)
  );

  fbc_link_ctrl u_core_link (
    .scan_mode(1'b0),
    .master_clk(ring_clk),
    .master_rst_async_n(rst_ring_n),
    .master_rst_n(ring_rst_n),
    .master_run(ring_core_run),
    .master_clear(ring_core_clear),
    .slave_clk(core_clk),
    .slave_rst_async_n(rst_core_n),
    .slave_rst_n(core_rst_n),
    .slave_run(core_run),
    .slave_clear(core_clear)
  );

  fbc_link_ctrl u_mem_link (
    .scan_mode(1'b0),
    .master_clk(ring_clk),
    .master_rst_async_n(rst_ring_n),
    .master_rst_n(ring_rst_n),
    .master_run(ring_mem_run),
    .master_clear(ring_mem_clear),
    .slave_clk(mem_clk),
    .slave_rst_async_n(rst_mem_n),
    .slave_rst_n(mem_rst_n),
    .slave_run(mem_run),
    .slave_clear(mem_clear)
  );

  fbc_reg_handshake u_core_handshake (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_run(ring_core_run),
    .ring_clear(ring_core_clear),
    .start(core_start),
    .write(access_write),
    .addr(access_addr),
    .wdata(access_wdata),
    .busy(core_busy),
    .done(core_done),
    .rdata(core_rdata),
    .target_clk(core_clk),
    .target_run(core_run),
    .target_clear(core_clear),
    .acc_valid(core_acc_valid),
    .acc_write(core_acc_write),
    .acc_addr(core_acc_addr),
    .acc_wdata(core_acc_wdata),
    .acc_rdata(core_acc_rdata),
    .acc_hold(core_hold)
  );

  fbc_reg_handshake u_mem_handshake (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_run(ring_mem_run),
    .ring_clear(ring_mem_clear),
    .start(mem_start),
    .write(access_write),
    .addr(access_addr),
    .wdata(access_wdata),
    .busy(mem_busy),
    .done(mem_done),
    .rdata(mem_rdata),
    .target_clk(mem_clk),
    .target_run(mem_run),
    .target_clear(mem_clear),
    .acc_valid(mem_acc_valid),
    .acc_write(mem_acc_write),
    .acc_addr(mem_acc_addr),
    .acc_wdata(mem_acc_wdata),
    .acc_rdata(mem_acc_rdata),
    .acc_hold(1'b0)
  );

  // Model the register blocks, reset with their domains
  logic [31:0] core_regs [64];
  logic [31:0] mem_regs [128];
  logic [31:0] core_read_q;
  logic [31:0] mem_read_q;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      foreach (core_regs[i]) core_regs[i] <= '0;
    end else if (core_acc_valid) begin
      if (core_acc_addr[7:6] != 2'b10) begin
        $display("ERROR %0.1f ns: core block got address %h", $realtime, core_acc_addr);
        errors++;
      end
      if (core_acc_write) begin
        core_regs[core_acc_addr[5:0]] <= core_acc_wdata;
      end
      core_read_q <= core_regs[core_acc_addr[5:0]];
    end
  end

  always @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      foreach (mem_regs[i]) mem_regs[i] <= '0;
    end else if (mem_acc_valid) begin
      if (mem_acc_addr[7]) begin
        $display("ERROR %0.1f ns: mem block got address %h", $realtime, mem_acc_addr);
        errors++;
      end
      if (mem_acc_write) begin
        mem_regs[mem_acc_addr[6:0]] <= mem_acc_wdata;
      end
      mem_read_q <= mem_regs[mem_acc_addr[6:0]];
    end
  end

  assign core_acc_rdata = core_read_q;
  assign mem_acc_rdata = mem_read_q;

  // Count requests and accesses, so a replayed access shows
  int core_issued = 0;
  int mem_issued = 0;
  int core_accesses = 0;
  int mem_accesses = 0;

  always @(posedge ring_clk) begin
    if (u_core_handshake.issue) core_issued++;
    if (u_mem_handshake.issue) mem_issued++;
  end

  always @(posedge core_clk) begin
    if (core_acc_valid) core_accesses++;
    if (core_accesses > core_issued) begin
      $display("ERROR %0.1f ns: core block saw %0d accesses for %0d requests", $realtime, core_accesses, core_issued);
      errors++;
      core_accesses = core_issued;
    end
  end

  always @(posedge mem_clk) begin
    if (mem_acc_valid) mem_accesses++;
    if (mem_accesses > mem_issued) begin
      $display("ERROR %0.1f ns: mem block saw %0d accesses for %0d requests", $realtime, mem_accesses, mem_issued);
      errors++;
      mem_accesses = mem_issued;
    end
  end

  // Make a word whose bytes check each other, so a half write shows
  function automatic logic [31:0] pattern(input logic [7:0] tag);
    return {tag, tag ^ 8'hA5, tag ^ 8'h5A, ~tag};
  endfunction

  function automatic bit whole(input logic [31:0] value);
    return value == '0 || value == pattern(value[31:24]);
  endfunction

  // Check that every register holds a whole word
  always @(posedge ring_clk) begin
    foreach (core_regs[i]) begin
      if (!$isunknown(core_regs[i]) && !whole(core_regs[i])) begin
        $display("ERROR %0.1f ns: core register %0d half written: %h", $realtime, i, core_regs[i]);
        errors++;
      end
    end
    foreach (mem_regs[i]) begin
      if (!$isunknown(mem_regs[i]) && !whole(mem_regs[i])) begin
        $display("ERROR %0.1f ns: mem register %0d half written: %h", $realtime, i, mem_regs[i]);
        errors++;
      end
    end
  end

  // Check forwarding of every byte
  // A byte may change only as the node marks a refusal or posts read data.
  logic [7:0] in_last;
  logic       in_valid_last = 1'b0;
  int         out_index = 0;
  bit         out_read_frame = 1'b0;
  logic [31:0] out_frame_data;
  logic [7:0]  out_frame_head;

  logic ring_rst_last = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_rst_last && in_valid_last !== ring_out_valid) begin
      $display("ERROR %0.1f ns: ring_out_valid %b for input valid %b", $realtime, ring_out_valid, in_valid_last);
      errors++;
    end
    if (ring_rst_n && ring_rst_last && ring_out_valid && in_valid_last) begin
      if (out_index == 0) begin
        out_frame_head = ring_out_data;
        out_read_frame = in_last[5:0] == NODE && in_last[7:6] == 2'b10 && ring_out_data[7:6] == 2'b10;
        if (ring_out_data != in_last && !(in_last[5:0] == NODE && in_last[7:6] != 2'b00 && in_last[7:6] != 2'b11 && ring_out_data == {2'b11, NODE})) begin
          $display("ERROR %0.1f ns: head byte %h forwarded as %h", $realtime, in_last, ring_out_data);
          errors++;
        end
        if (ring_out_data != in_last) begin
          refusals++;
        end
      end else if (out_index >= 2 && out_index <= 5) begin
        out_frame_data = {out_frame_data[23:0], ring_out_data};
        if (!out_read_frame && ring_out_data != in_last) begin
          $display("ERROR %0.1f ns: byte %0d %h forwarded as %h", $realtime, out_index, in_last, ring_out_data);
          errors++;
        end
      end else if (ring_out_data != in_last) begin
        $display("ERROR %0.1f ns: byte %0d %h forwarded as %h", $realtime, out_index, in_last, ring_out_data);
        errors++;
      end
      out_index++;
    end else begin
      out_index = 0;
    end
    in_last = ring_in_data;
    in_valid_last = ring_in_valid;
    ring_rst_last = ring_rst_n;
  end

  // Send one frame and return the forwarded head and data
  task automatic send_frame(input logic [1:0] op, input logic [5:0] node, input logic [7:0] addr, input logic [31:0] data, input int gap, output logic [7:0] head, output logic [31:0] posted);
    logic [7:0] bytes [6];
    bytes[0] = {op, node};
    bytes[1] = addr;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #1.0;
      ring_in_data = bytes[i];
      ring_in_valid = 1'b1;
    end
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom_range(255);
    @(posedge ring_clk);
    #1.0;
    head = out_frame_head;
    posted = out_frame_data;
    frames++;
    repeat (gap) @(posedge ring_clk);
  endtask

  // Read a register twice and return the second, posted answer
  task automatic read_register(input logic [7:0] addr, output logic [31:0] value);
    logic [7:0] head;
    logic [31:0] posted;
    send_frame(2'b10, NODE, addr, $urandom, 12, head, posted);
    send_frame(2'b10, NODE, addr, $urandom, 12, head, posted);
    value = posted;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] value);
    logic [7:0] head;
    logic [31:0] posted;
    send_frame(2'b01, NODE, addr, value, 12, head, posted);
    if (head != {2'b01, NODE}) begin
      $display("ERROR %0.1f ns: write to %h refused", $realtime, addr);
      errors++;
    end
  endtask

  // Resend a frame until the node takes it
  task automatic resend(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data, output int tries,
                        output logic [31:0] posted);
    logic [7:0] head;
    tries = 0;
    do begin
      send_frame(op, NODE, addr, data, 12, head, posted);
      tries++;
    end while (head != {op, NODE} && tries < 40);
  endtask

  // Write and read back registers in both blocks
  task automatic exact_round(input string label);
    logic [7:0] addr;
    logic [31:0] value;
    logic [31:0] expected [256];
    bit written [256];
    for (int i = 0; i < 12; i++) begin
      addr = $urandom_range(1) ? {2'b10, 6'($urandom_range(63))} : {1'b0, 7'($urandom_range(127))};
      value = pattern($urandom_range(255));
      write_register(addr, value);
      expected[addr] = value;
      written[addr] = 1'b1;
    end
    foreach (written[a]) begin
      if (written[a]) begin
        read_register(8'(a), value);
        if (value != expected[a]) begin
          $display("ERROR %0.1f ns: %s read %h from %h, expected %h", $realtime, label, value, 8'(a), expected[a]);
          errors++;
        end
      end
    end
    write_register(8'hC3, pattern(8'h77));
    read_register(8'hC3, value);
    if (value != '0) begin
      $display("ERROR %0.1f ns: unmapped address read %h", $realtime, value);
      errors++;
    end
    $display("ring: %s done, %0d frames, %0d errors", label, frames, errors);
  endtask

  // Run the sequences
  initial begin
    logic [7:0] head;
    logic [31:0] posted;
    logic [31:0] value;
    logic [7:0] addr;
    int which;
    bit busy;
    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end
    void'($value$plusargs("break=%s", break_mode));
    $display("ring: seed %0d", seed);
    // Keep the core target side from ever clearing on +break=target_clear,
    // so stale toggles replay. The run must fail.
    if (break_mode == "target_clear") begin
      $display("ring: core handshake target side never cleared");
      force u_core_handshake.target_clear = 1'b0;
    end

    #(100.0);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    repeat (30) @(posedge ring_clk);

    // Expect every control signal known once the resets have acted
    if ($isunknown({ring_out_valid, core_start, mem_start, core_busy, core_done, mem_busy, mem_done,
                    ring_core_run, ring_core_clear, core_run, core_clear, ring_mem_run, ring_mem_clear,
                    mem_run, mem_clear, core_acc_valid, mem_acc_valid})) begin
      $display("ERROR %0.1f ns: control signal unknown after reset", $realtime);
      errors++;
    end

    // Normal traffic
    exact_round("first round");

    // Refuse a frame that arrives while the node is busy
    send_frame(2'b01, NODE, 8'h85, pattern(8'h11), 0, head, posted);
    send_frame(2'b01, NODE, 8'h85, pattern(8'h22), 12, head, posted);
    if (head != {2'b11, NODE}) begin
      $display("ERROR %0.1f ns: back-to-back frame not refused", $realtime);
      errors++;
    end
    read_register(8'h85, value);
    if (value != pattern(8'h11)) begin
      $display("ERROR %0.1f ns: refused frame had an effect, read %h", $realtime, value);
      errors++;
    end

    // Pass frames for other nodes
    send_frame(2'b01, 6'h15, 8'h85, pattern(8'h33), 0, head, posted);
    send_frame(2'b10, 6'h2B, 8'h85, 32'h0102_0304, 12, head, posted);
    if (head != {2'b10, 6'h2B} || posted != 32'h0102_0304) begin
      $display("ERROR %0.1f ns: frame for another node changed", $realtime);
      errors++;
    end
    read_register(8'h85, value);
    if (value != pattern(8'h11)) begin
      $display("ERROR %0.1f ns: frame for another node had an effect", $realtime);
      errors++;
    end

    // Hold a core write as a full marker queue does, and expect the memory block to stay writable
    $display("ring: core write held");
    core_hold = 1'b1;
    write_register(8'h87, pattern(8'h44));
    repeat (20) @(posedge ring_clk);
    send_frame(2'b10, NODE, 8'h87, '0, 12, head, posted);
    if (head != {2'b11, NODE}) begin
      $display("ERROR %0.1f ns: core read taken behind a held core write", $realtime);
      errors++;
    end
    send_frame(2'b01, NODE, 8'hC3, pattern(8'h45), 12, head, posted);
    if (head != {2'b11, NODE}) begin
      $display("ERROR %0.1f ns: unmapped frame taken behind a held core write", $realtime);
      errors++;
    end
    send_frame(2'b01, NODE, 8'h86, pattern(8'h46), 12, head, posted);
    if (head != {2'b11, NODE}) begin
      $display("ERROR %0.1f ns: core frame taken behind a held core write", $realtime);
      errors++;
    end
    resend(2'b01, 8'h42, pattern(8'h55), which, posted);
    if (which != 2) begin
      $display("ERROR %0.1f ns: memory write behind a held core write took %0d frames, expected 2", $realtime, which);
      errors++;
    end
    resend(2'b10, 8'h42, '0, which, posted);
    resend(2'b10, 8'h42, '0, which, posted);
    if (posted != pattern(8'h55) || which != 2) begin
      $display("ERROR %0.1f ns: memory read behind a held core write gave %h after %0d frames", $realtime, posted, which);
      errors++;
    end
    if (core_regs[7] == pattern(8'h44) || core_regs[6] == pattern(8'h46)) begin
      $display("ERROR %0.1f ns: core register written while the write was held", $realtime);
      errors++;
    end
    core_hold = 1'b0;
    repeat (40) @(posedge ring_clk);
    read_register(8'h87, value);
    if (value != pattern(8'h44)) begin
      $display("ERROR %0.1f ns: held core write read back as %h", $realtime, value);
      errors++;
    end
    read_register(8'h86, value);
    if (value == pattern(8'h46)) begin
      $display("ERROR %0.1f ns: refused core write took effect", $realtime);
      errors++;
    end

    // Reset one domain, or the ring with one target, and access at once
    // after the reset ends
    for (int i = 0; i < 80; i++) begin
      which = $urandom_range(4);
      addr = (which == 2 || which == 4) ? 8'h41 : 8'h86;
      fork
        begin
          send_frame(2'b01, NODE, addr, pattern(8'(i)), $urandom_range(3), head, posted);
          send_frame(2'b10, NODE, addr, '0, $urandom_range(3), head, posted);
        end
        begin
          repeat ($urandom_range(12)) @(posedge core_clk);
          #(real'($urandom_range(10000)) * 0.001);
          case (which)
            0: rst_ring_n = 1'b0;
            1: rst_core_n = 1'b0;
            2: rst_mem_n = 1'b0;
            3: begin
              rst_ring_n = 1'b0;
              #(real'($urandom_range(4000)) * 0.01);
              rst_core_n = 1'b0;
            end
            default: begin
              rst_mem_n = 1'b0;
              #(real'($urandom_range(4000)) * 0.01);
              rst_ring_n = 1'b0;
            end
          endcase
          #(real'($urandom_range(20000, 100)) * 0.01);
          rst_ring_n = 1'b1;
          rst_core_n = 1'b1;
          rst_mem_n = 1'b1;
        end
      join
      wait (rst_ring_n && rst_core_n && rst_mem_n);

      // Retry a refused write, as software would, while an earlier access
      // still waits for its link
      value = pattern(8'(i + 100));
      busy = u_ring.state != 2'd0 || core_busy;
      send_frame(2'b01, NODE, addr, value, 0, head, posted);
      for (int retry = 0; head != {2'b01, NODE} && retry < 40; retry++) begin
        if (!busy) begin
          $display("ERROR %0.1f ns: first write after reset %0d refused by an idle node", $realtime, i);
          errors++;
        end
        busy = u_ring.state != 2'd0 || core_busy;
        send_frame(2'b01, NODE, addr, value, 0, head, posted);
      end
      if (head != {2'b01, NODE}) begin
        $display("ERROR %0.1f ns: write after reset %0d never accepted", $realtime, i);
        errors++;
      end
      repeat (40) @(posedge ring_clk);
      read_register(addr, posted);
      if (posted != value) begin
        $display("ERROR %0.1f ns: after reset %0d of domain %0d read %h, expected %h", $realtime, i, which, posted, value);
        errors++;
      end
      if (i % 20 == 19) begin
        $display("ring: %0d resets, %0d frames, %0d refused, %0d errors", i + 1, frames, refusals, errors);
      end
    end

    exact_round("last round");

    if (errors == 0) begin
      $display("RING PASS: %0d frames, %0d refused, %0d core and %0d mem accesses", frames, refusals, core_accesses, mem_accesses);
      $finish;
    end else begin
      $fatal(1, "RING FAIL: %0d errors in %0d frames", errors, frames);
    end
  end

  // Stop a hung run
  initial begin
    #5ms;
    $fatal(1, "RING FAIL: watchdog expired");
  end

endmodule
