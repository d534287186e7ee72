// Read and write of one line in one lookup cycle bench

`timescale 1ns / 1ps

module tb_same;

  import fbc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [25:3] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [7:0] wr_be = 8'hff;
  logic rd_valid = 1'b0;
  logic rd_busy;
  logic [25:3] rd_addr = '0;
  logic pq_push;
  logic [PQ_WIDTH-1:0] pq_data;
  logic wd_push;
  logic [WD_WIDTH-1:0] wd_data;
  logic rsv_take;
  logic [1:0] rsv_beat;
  logic flush_busy;
  logic clear_pending;

  int cycle = 0;
  int errors = 0;
  int taken_cycle = -1;
  logic [1:0] push_kind [$];
  logic [20:0] push_line [$];
  logic [WD_WIDTH-1:0] words [$];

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
    .wr_held(2'd0),
    .rd_valid(rd_valid),
    .rd_busy(rd_busy),
    .rd_addr(rd_addr),
    .rd_held(1'b0),
    .wr_run(1'b1),
    .link_lost(1'b0),
    .pq_push(pq_push),
    .pq_data(pq_data),
    .pq_full(1'b0),
    .wd_push(wd_push),
    .wd_data(wd_data),
    .wd_free(5'd16),
    .rsv_ok(1'b1),
    .rsv_take(rsv_take),
    .rsv_beat(rsv_beat),
    .mask_commit(1'b0),
    .mask_value('1),
    .flush_request(1'b0),
    .clear_request(1'b0),
    .idle_limit(16'd0),
    .flush_busy(flush_busy),
    .clear_pending(clear_pending),
    .marker_room()
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Record pushes and data words, and check the lookup cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (pq_push && cycle >= 40) begin
        $display("cycle %0d: queue push kind %0d line %h", cycle, pq_data[PQ_WIDTH-1 -: 2], pq_data[LINE_BITS-1:0]);
        push_kind.push_back(pq_data[PQ_WIDTH-1 -: 2]);
        push_line.push_back(pq_data[LINE_BITS-1:0]);
      end
      if (wd_push && u_wcb.word_valid && cycle >= 40) begin
        words.push_back(wd_data);
      end
      if (cycle == 40) begin
        $display("cycle %0d: read of line %h taken %0b hit %0b, write to it ready %0b, free line %0b", cycle,
                 rd_addr[25:5], u_wcb.read_take, |u_wcb.read_match, wr_ready, u_wcb.free_any);
        if (!u_wcb.read_take || !(|u_wcb.read_match)) begin
          fail("the read did not hit its line");
        end
        if (wr_ready) begin
          fail("the write joined the line that the read seals");
        end
      end
      if (wr_valid && wr_ready && cycle > 40 && taken_cycle < 0) begin
        taken_cycle = cycle;
        $display("cycle %0d: write to line %h taken, hit %0b", cycle, wr_addr[25:5], u_wcb.write_hit);
        if (u_wcb.write_hit) begin
          fail("the write joined an open line");
        end
      end
      cycle <= cycle + 1;
    end
  end

  // Open 32 lines with one write each, then offer a read and a write of line 0x105 in one cycle.
  // The write counts as a new line and waits for a free one.
  initial begin
    $display("same line lookup: 32 lines open, then a read and a write of line 105");
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    for (int k = 0; k < 32; k++) begin
      wr_valid = 1'b1;
      wr_addr = {21'(k + 'h100), 2'd0};
      wr_data = 64'(k);
      @(posedge clk);
      #1;
    end
    wr_valid = 1'b0;
    while (cycle < 40) begin
      @(posedge clk);
      #1;
    end
    rd_valid = 1'b1;
    rd_addr = {21'h105, 2'd0};
    wr_valid = 1'b1;
    wr_addr = {21'h105, 2'd1};
    wr_data = 64'hAAAA;
    @(posedge clk);
    #1;
    rd_valid = 1'b0;
    while (!(wr_valid && wr_ready)) begin
      @(posedge clk);
      #1;
    end
    @(posedge clk);
    #1;
    wr_valid = 1'b0;
    repeat (10) @(posedge clk);

    // The sealed line leaves without the later write, then the read
    if (push_kind.size() != 2 || push_kind[0] != PQ_WRITE || push_line[0] != 21'h105 || push_kind[1] != PQ_READ
        || push_line[1] != 21'h105) begin
      fail($sformatf("expected a write then a read of line 105, saw %0d pushes", push_kind.size()));
    end
    if (words.size() != 4) begin
      fail($sformatf("%0d data words for the line write", words.size()));
    end else begin
      if (words[0][71:64] != 8'hff || words[0][63:0] != 64'h5) begin
        fail($sformatf("beat 0 is %h", words[0]));
      end
      for (int b = 1; b < 4; b++) begin
        if (words[b][71:64] != 8'h00) begin
          fail($sformatf("beat %0d carries bytes %h of the later write", b, words[b][71:64]));
        end
      end
    end
    if (taken_cycle < 0) begin
      fail("the write was never taken");
    end
    if (errors == 0) begin
      $display("SAME LINE PASS: the write waited %0d cycles for a free line and stayed out of the read's line",
               taken_cycle - 40);
      $finish;
    end
    $fatal(1, "SAME LINE FAIL: %0d errors", errors);
  end

endmodule
