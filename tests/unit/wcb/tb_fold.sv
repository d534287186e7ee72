// Marker queue overflow bench

`timescale 1ns / 1ps

module tb_fold;

  import fbc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Combining buffer ports
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [25:3] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [7:0] wr_be = 8'hff;
  logic [1:0] wr_held = 2'd0;
  logic rd_busy;
  logic pq_push;
  logic [PQ_WIDTH-1:0] pq_data;
  logic pq_full = 1'b0;
  logic wd_push;
  logic [WD_WIDTH-1:0] wd_data;
  logic rsv_take;
  logic [1:0] rsv_beat;
  logic flush_busy;
  logic clear_pending;
  logic marker_room;

  // Register block ports
  logic access_due = 1'b0;
  logic acc_valid;
  logic acc_write = 1'b0;
  logic [7:0] acc_addr = '0;
  logic [31:0] acc_wdata = '0;
  logic acc_hold;
  logic mask_commit;
  logic [63:0] mask_value;
  logic clear_request;

  int cycle = 0;
  int errors = 0;
  int held_cycles = 0;
  string case_name = "mask";

  fbc_core_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(),
    .acc_hold(acc_hold),
    .mask_commit(mask_commit),
    .mask_value(mask_value),
    .flush_request(),
    .clear_request(clear_request),
    .misaligned_clear(),
    .idle_limit(),
    .disp_base(),
    .disp_pitch(),
    .disp_width(),
    .disp_height(),
    .disp_enable(),
    .host_start(),
    .host_read(),
    .host_line(),
    .host_length(),
    .misaligned(1'b0),
    .clear_pending(clear_pending),
    .mem_ready(1'b1),
    .flush_busy(flush_busy),
    .host_busy(1'b0),
    .marker_room(marker_room)
  );

  fbc_wcb #(
    .WCB_LINES(32)
  ) u_wcb (
    .clk(clk),
    .test_enable(1'b0),
    .rst_n(rst_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_be(wr_be),
    .wr_held(wr_held),
    .rd_valid(1'b0),
    .rd_busy(rd_busy),
    .rd_addr('0),
    .rd_held(1'b0),
    .wr_run(1'b1),
    .link_lost(1'b0),
    .pq_push(pq_push),
    .pq_data(pq_data),
    .pq_full(pq_full),
    .wd_push(wd_push),
    .wd_data(wd_data),
    .wd_free(5'd16),
    .rsv_ok(1'b1),
    .rsv_take(rsv_take),
    .rsv_beat(rsv_beat),
    .mask_commit(mask_commit),
    .mask_value(mask_value),
    .flush_request(1'b0),
    .clear_request(clear_request),
    .idle_limit(16'd0),
    .flush_busy(flush_busy),
    .clear_pending(clear_pending),
    .marker_room(marker_room)
  );

  // Offer register accesses as the handshake's target side does
  assign acc_valid = access_due && !acc_hold;

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    if (access_due) begin
      errors++;
      $display("ERROR cycle %0d: register write issued while the last one is held", cycle);
    end
    acc_write = 1'b1;
    acc_addr = address;
    acc_wdata = value;
    access_due = 1'b1;
  endtask

  always @(posedge clk) begin
    if (acc_valid) begin
      access_due <= 1'b0;
    end
    if (access_due && acc_hold) begin
      held_cycles++;
    end
  end

  // Follow the queue as the memory side would
  // Each line write must be queued under the mask and behind the clears that stood when the port
  // took its write, and the last mask must be the last one committed.
  logic [63:0] active_mask = '1;
  int clears_seen = 0;
  logic [63:0] expected_mask [logic [20:0]];
  int expected_clears [logic [20:0]];
  int writes_checked = 0;
  int pushes = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (pq_push) begin
        pushes++;
        case (pq_data[PQ_WIDTH-1 -: 2])
          PQ_MASK: begin
            active_mask = wd_data[63:0];
            $display("cycle %0d: queue push mask %h", cycle, active_mask);
          end
          PQ_CLEAR: begin
            clears_seen++;
            $display("cycle %0d: queue push clear", cycle);
          end
          PQ_WRITE: begin
            logic [20:0] line;
            line = pq_data[LINE_BITS-1:0];
            $display("cycle %0d: queue push write of line %h under mask %h after %0d clears", cycle, line,
                     active_mask, clears_seen);
            if (!expected_mask.exists(line)) begin
              errors++;
              $display("ERROR cycle %0d: write of line %h was not expected", cycle, line);
            end else begin
              writes_checked++;
              if (active_mask != expected_mask[line] || clears_seen != expected_clears[line]) begin
                errors++;
                $display("ERROR cycle %0d: line %h expected under mask %h after %0d clears", cycle, line,
                         expected_mask[line], expected_clears[line]);
              end
            end
          end
          default: begin
            errors++;
            $display("ERROR cycle %0d: unexpected queue entry", cycle);
          end
        endcase
      end
      if (wr_valid && wr_ready) begin
        $display("cycle %0d: write taken to line %h", cycle, wr_addr[25:5]);
      end
      if (mask_commit) begin
        $display("cycle %0d: mask commit %h", cycle, mask_value);
      end
      if (clear_request) begin
        $display("cycle %0d: clear request", cycle);
      end
      cycle <= cycle + 1;
    end
  end

  // Drive inputs just after an edge, for the cycle number given
  task automatic at(input int number);
    #1;
    while (cycle != number) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Commit a mask through both halves, the second access a cycle before the commit cycle
  task automatic commit_mask(input int commit_cycle, input logic [63:0] value);
    at(commit_cycle - 2);
    register_write(REG_BIT_MASK_LO, value[31:0]);
    at(commit_cycle - 1);
    register_write(REG_BIT_MASK_HI, value[63:32]);
  endtask

  // Write line 0x10, queue four requests while the pipeline queue is full, then offer a write to
  // line 0x20 and a fifth request. In the review's cases (mask, clear) the fifth request finds the
  // first masks merged into one entry. In the hold case, clears between the masks fill every entry,
  // so the fifth request must wait for one.
  logic [63:0] final_mask;
  int final_clears;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("marker overflow: case %s", case_name);
    expected_mask[21'h10] = '1;
    expected_clears[21'h10] = 0;

    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    at(1);
    register_write(REG_BIT_MASK_LO, 32'h0000_00ff);
    wr_valid = 1'b1;
    wr_addr = {21'h10, 2'd0};
    wr_data = 64'h1111_1111_1111_1111;
    wr_held = 2'd1;
    at(2);
    register_write(REG_BIT_MASK_HI, 32'h0);
    wr_valid = 1'b0;
    wr_held = 2'd0;
    pq_full = 1'b1;
    if (case_name == "hold") begin
      at(4);
      register_write(REG_CONTROL, 32'h2);
      commit_mask(7, 64'h0000_0000_0000_ff00);
      at(8);
      register_write(REG_CONTROL, 32'h2);
      expected_mask[21'h20] = 64'h0000_0000_0000_ff00;
      expected_clears[21'h20] = 2;
      final_clears = 2;
    end else begin
      commit_mask(5, 64'h0000_0000_0000_ff00);
      commit_mask(7, 64'h0000_0000_00ff_0000);
      if (case_name == "clear") begin
        at(8);
        register_write(REG_CONTROL, 32'h2);
        expected_mask[21'h20] = 64'h0000_0000_00ff_0000;
        expected_clears[21'h20] = 1;
        final_clears = 1;
      end else begin
        commit_mask(9, 64'h0000_0000_ff00_0000);
        expected_mask[21'h20] = 64'h0000_0000_ff00_0000;
        expected_clears[21'h20] = 0;
        final_clears = 0;
      end
    end
    at(10);
    register_write(REG_BIT_MASK_LO, 32'h0);
    at(11);
    register_write(REG_BIT_MASK_HI, 32'h0000_00ff);
    final_mask = 64'h0000_00ff_0000_0000;
    wr_valid = 1'b1;
    wr_addr = {21'h20, 2'd0};
    wr_data = 64'h2222_2222_2222_2222;
    wr_held = 2'd1;
    at(20);
    pq_full = 1'b0;
    while (!(wr_valid && wr_ready)) begin
      @(posedge clk);
    end
    #1;
    wr_valid = 1'b0;
    wr_held = 2'd0;
    repeat (60) @(posedge clk);

    if (writes_checked != 2) begin
      errors++;
      $display("ERROR: %0d of 2 line writes queued", writes_checked);
    end
    if (active_mask != final_mask || clears_seen != final_clears) begin
      errors++;
      $display("ERROR: queue ends under mask %h after %0d clears, expected %h after %0d", active_mask, clears_seen,
               final_mask, final_clears);
    end
    if (case_name == "hold" && held_cycles == 0) begin
      errors++;
      $display("ERROR: the fifth request was never held");
    end
    if (errors == 0) begin
      $display("MARKER OVERFLOW PASS: case %s, %0d pushes in order, fifth request held %0d cycles", case_name,
               pushes, held_cycles);
      $finish;
    end
    $fatal(1, "MARKER OVERFLOW FAIL: case %s, %0d errors", case_name, errors);
  end

endmodule
