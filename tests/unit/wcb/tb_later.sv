// Later write queued ahead of a read bench

`timescale 1ns / 1ps

module tb_later;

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

  // Record pushes after the reset marker, and data words
  always @(posedge clk) begin
    if (rst_n) begin
      if (pq_push && cycle > 0) begin
        $display("cycle %0d: queue push kind %0d line %h", cycle, pq_data[PQ_WIDTH-1 -: 2], pq_data[LINE_BITS-1:0]);
        push_kind.push_back(pq_data[PQ_WIDTH-1 -: 2]);
        push_line.push_back(pq_data[LINE_BITS-1:0]);
      end
      if (wd_push && u_wcb.word_valid) begin
        words.push_back(wd_data);
      end
      if (rd_valid) begin
        $display("cycle %0d: read of line %h taken %0b, write to line %h taken %0b", cycle, rd_addr[25:5],
                 u_wcb.read_take, wr_addr[25:5], wr_valid && wr_ready);
      end
      cycle <= cycle + 1;
    end
  end

  // Fill line 0x200, then offer a read of line 0x300 and a write to line 0x200 in one cycle. The port
  // took the read first, yet the write joins the full line, whose eviction is queued ahead of the read.
  // The specification keeps order only between a read and writes of its own line.
  initial begin
    $display("later write: line 200 full, then a read of line 300 and a write to line 200");
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    for (int k = 0; k < 4; k++) begin
      wr_valid = 1'b1;
      wr_addr = {21'h200, 2'(k)};
      wr_data = 64'(k);
      @(posedge clk);
      #1;
    end
    wr_valid = 1'b0;
    @(posedge clk);
    #1;
    rd_valid = 1'b1;
    rd_addr = {21'h300, 2'd0};
    wr_valid = 1'b1;
    wr_addr = {21'h200, 2'd0};
    wr_data = 64'hBBBB;
    @(posedge clk);
    #1;
    rd_valid = 1'b0;
    wr_valid = 1'b0;
    repeat (10) @(posedge clk);

    if (push_kind.size() != 2 || push_kind[0] != PQ_WRITE || push_line[0] != 21'h200 || push_kind[1] != PQ_READ
        || push_line[1] != 21'h300) begin
      fail($sformatf("expected a write of line 200 then a read of line 300, saw %0d pushes", push_kind.size()));
    end
    if (words.size() != 4 || words[0][63:0] != 64'hBBBB) begin
      fail("the line write does not carry the later write");
    end
    if (errors == 0) begin
      $display("LATER WRITE PASS: the write taken after the read of another line is queued ahead of it");
      $finish;
    end
    $fatal(1, "LATER WRITE FAIL: %0d errors", errors);
  end

endmodule
