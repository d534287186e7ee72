// Combining buffer flush bench

`timescale 1ns / 1ps

module tb_flush;

  import fbc_pkg::*;

  localparam int LINES = 32;
  localparam int PQ_SLOTS = 8;
  localparam int WD_SLOTS = 16;
  localparam logic [20:0] FIRST_LINE = 21'h15F90;
  localparam logic [20:0] READ_LINE = 21'h1F0BBB;
  localparam logic [20:0] NEW_LINE = 21'h0A000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.667 clk = !clk;

  // Port stimulus
  logic pipe_wr_valid = 1'b0;
  logic pipe_wr_ready;
  logic [25:0] pipe_wr_addr = '0;
  logic [63:0] pipe_wr_data = '0;
  logic [7:0] pipe_wr_be = '0;
  logic pipe_rd_valid = 1'b0;
  logic pipe_rd_ready;
  logic [25:0] pipe_rd_addr = '0;
  logic misaligned_sticky;

  // Between the units
  logic wr_valid;
  logic wr_ready;
  logic [25:3] wr_addr;
  logic [63:0] wr_data;
  logic [7:0] wr_be;
  logic [1:0] wr_held;
  logic rd_valid;
  logic rd_busy;
  logic [25:3] rd_addr;
  logic rd_held;

  // Queues and registers
  logic pq_push;
  logic [PQ_WIDTH-1:0] pq_data;
  logic pq_full;
  logic wd_push;
  logic [WD_WIDTH-1:0] wd_data;
  logic [4:0] wd_free;
  logic rsv_take;
  logic [1:0] rsv_beat;
  logic flush_request = 1'b0;
  logic flush_busy;
  logic clear_pending;
  logic marker_room;

  fbc_pipe_in u_pipe_in (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(rst_n),
    .misaligned_clear(1'b0),
    .misaligned_sticky(misaligned_sticky),
    .pipe_wr_valid(pipe_wr_valid),
    .pipe_wr_ready(pipe_wr_ready),
    .pipe_wr_addr(pipe_wr_addr),
    .pipe_wr_data(pipe_wr_data),
    .pipe_wr_be(pipe_wr_be),
    .pipe_rd_valid(pipe_rd_valid),
    .pipe_rd_ready(pipe_rd_ready),
    .pipe_rd_addr(pipe_rd_addr),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_be(wr_be),
    .wr_held(wr_held),
    .rd_valid(rd_valid),
    .rd_busy(rd_busy),
    .rd_addr(rd_addr),
    .rd_held(rd_held)
  );

  fbc_wcb #(
    .WCB_LINES(LINES)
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
    .rd_valid(rd_valid),
    .rd_busy(rd_busy),
    .rd_addr(rd_addr),
    .rd_held(rd_held),
    .wr_run(1'b1),
    .link_lost(1'b0),
    .pq_push(pq_push),
    .pq_data(pq_data),
    .pq_full(pq_full),
    .wd_push(wd_push),
    .wd_data(wd_data),
    .wd_free(wd_free),
    .rsv_ok(1'b1),
    .rsv_take(rsv_take),
    .rsv_beat(rsv_beat),
    .mask_commit(1'b0),
    .mask_value('1),
    .flush_request(flush_request),
    .clear_request(1'b0),
    .idle_limit(16'd0),
    .flush_busy(flush_busy),
    .clear_pending(clear_pending),
    .marker_room(marker_room)
  );

  string test_case = "read_order";
  int pop_period = 6;
  int cycle = 0;
  int errors = 0;
  int write_count = 0;
  int read_count = 0;

  // Entries pushed since the flush, in queue order
  logic [1:0] entry_kind [$];
  logic [20:0] entry_line [$];
  int entry_cycle [$];
  bit recording = 1'b0;

  // Memory side queues, emptied at one entry every pop_period cycles
  int pipe_queue = 0;
  logic [1:0] queue_kind [$];
  int data_words = 0;

  assign pq_full = pipe_queue >= PQ_SLOTS;
  assign wd_free = 5'(WD_SLOTS - data_words);

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > 20000) begin
      $fatal(1, "FLUSH FAIL: watchdog expired in case %s", test_case);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pipe_wr_valid && pipe_wr_ready) begin
      write_count++;
    end
    if (pipe_rd_valid && pipe_rd_ready) begin
      read_count++;
    end
    if (rst_n && cycle % pop_period == 0 && queue_kind.size() != 0) begin
      if (queue_kind[0] != PQ_WRITE || data_words >= 4) begin
        if (queue_kind[0] == PQ_WRITE) begin
          data_words -= 4;
        end
        void'(queue_kind.pop_front());
        pipe_queue--;
      end
    end
    if (pq_push) begin
      if (pipe_queue >= PQ_SLOTS) begin
        fail("push into a full pipeline queue");
      end
      pipe_queue++;
      queue_kind.push_back(pq_data[PQ_WIDTH-1 -: 2]);
      if (recording) begin
        entry_kind.push_back(pq_data[PQ_WIDTH-1 -: 2]);
        entry_line.push_back(pq_data[LINE_BITS-1:0]);
        entry_cycle.push_back(cycle);
      end
    end
    if (wd_push) begin
      if (data_words >= WD_SLOTS) begin
        fail("push into a full write data FIFO");
      end
      data_words++;
    end
  end

  // Drivers change after the falling edge
  task automatic write_word(logic [20:0] line, logic [1:0] beat, logic [63:0] data);
    @(negedge clk);
    pipe_wr_valid = 1'b1;
    pipe_wr_addr = {line, beat, 3'd0};
    pipe_wr_data = data;
    pipe_wr_be = 8'h3C;
    @(posedge clk);
    while (!pipe_wr_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    pipe_wr_valid = 1'b0;
  endtask

  task automatic read_word(logic [20:0] line);
    @(negedge clk);
    pipe_rd_valid = 1'b1;
    pipe_rd_addr = {line, 5'd0};
    @(posedge clk);
    while (!pipe_rd_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    pipe_rd_valid = 1'b0;
  endtask

  task automatic pulse_flush();
    @(negedge clk);
    flush_request = 1'b1;
    @(negedge clk);
    flush_request = 1'b0;
  endtask

  // Open every line with one partial write each, in consecutive cycles
  task automatic fill_lines();
    @(negedge clk);
    for (int k = 0; k < LINES; k++) begin
      pipe_wr_valid = 1'b1;
      pipe_wr_addr = {FIRST_LINE + 21'(k), 2'(k), 3'd0};
      pipe_wr_data = {32'(k), 32'h0F1A_0000};
      pipe_wr_be = 8'h3C;
      @(posedge clk);
      if (!pipe_wr_ready) begin
        fail($sformatf("write %0d of the fill refused", k));
      end
      @(negedge clk);
    end
    pipe_wr_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (u_wcb.line_open[LINES-1:0] != '1) begin
      fail($sformatf("fill left lines %h open", u_wcb.line_open));
    end
  endtask

  // Wait until the flush and every queue entry are done
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 50) begin
      @(negedge clk);
      if (flush_busy || pipe_queue != 0 || rd_busy || wr_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  function automatic int position(logic [1:0] kind, logic [20:0] line);
    foreach (entry_kind[k]) begin
      if (entry_kind[k] == kind && entry_line[k] == line) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Flush a full buffer, then read another line while the flush is under way. The read is followed by a
  // write to its own line and by a second flush, whose lines the read must not wait for.
  task automatic case_read_order();
    int read_position;
    int later_position;
    $display("read order: %0d lines open, a flush, then a read of line %h", LINES, READ_LINE);
    fill_lines();
    recording = 1'b1;
    pulse_flush();
    repeat (3) @(negedge clk);
    read_word(READ_LINE);
    write_word(READ_LINE, 2'd0, 64'hA5A5_0000_0000_A5A5);
    repeat (2) @(negedge clk);
    if (!u_wcb.read_busy) begin
      fail("the read was queued before the second flush, which then meets no waiting read");
    end
    pulse_flush();
    settle();

    read_position = position(PQ_READ, READ_LINE);
    later_position = position(PQ_WRITE, READ_LINE);
    $display("read order: %0d entries, the read is entry %0d and the later write's line entry %0d",
             entry_kind.size(), read_position, later_position);
    if (read_position < 0) begin
      fail("the read was never queued");
    end
    for (int k = 0; k < LINES; k++) begin
      int line_position;
      line_position = position(PQ_WRITE, FIRST_LINE + 21'(k));
      if (line_position < 0) begin
        fail($sformatf("flushed line %h never queued", FIRST_LINE + 21'(k)));
      end else if (line_position > read_position) begin
        fail($sformatf("flushed line %h queued at entry %0d, after the read", FIRST_LINE + 21'(k), line_position));
      end
    end
    if (later_position < 0) begin
      fail("the second flush left the write to the read's line in the buffer");
    end else if (later_position < read_position) begin
      fail("the write taken after the read reached the queue ahead of it");
    end
  endtask

  // Keep two misses in the port while every line is open, and flush before a line is free for them
  task automatic case_held_write();
    int first_position;
    int second_position;
    int busy_end;
    bit seen_held;
    $display("held write: %0d lines open, two misses held in the port, then a flush", LINES);
    fill_lines();
    fork
      begin
        write_word(NEW_LINE, 2'd1, 64'h1111_2222_3333_4444);
        write_word(NEW_LINE + 21'd1, 2'd2, 64'h5555_6666_7777_8888);
      end
      begin
        repeat (4) @(negedge clk);
        flush_request = 1'b1;
        recording = 1'b1;
        #1;
        seen_held = wr_valid && !wr_ready && wr_held == 2'd2;
        @(negedge clk);
        flush_request = 1'b0;
      end
    join
    if (!seen_held) begin
      fail("the two misses were not both held in the port when the flush arrived");
    end

    busy_end = -1;
    for (int n = 0; n < 2000 && busy_end < 0; n++) begin
      @(posedge clk);
      if (!flush_busy) begin
        busy_end = cycle;
      end
    end
    repeat (1500) @(negedge clk);

    first_position = position(PQ_WRITE, NEW_LINE);
    second_position = position(PQ_WRITE, NEW_LINE + 21'd1);
    $display("held write: flush_busy fell at cycle %0d, %0d entries pushed", busy_end, entry_kind.size());
    if (first_position < 0 || second_position < 0) begin
      fail("a write held in the port at the flush is still in the buffer");
    end
    if (first_position >= 0 && busy_end >= 0 && entry_cycle[first_position] >= busy_end) begin
      fail($sformatf("flush_busy fell at cycle %0d before the held write's line was queued at %0d", busy_end,
                     entry_cycle[first_position]));
    end
    if (second_position >= 0 && busy_end >= 0 && entry_cycle[second_position] >= busy_end) begin
      fail($sformatf("flush_busy fell at cycle %0d before the skid write's line was queued at %0d", busy_end,
                     entry_cycle[second_position]));
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("pop_period=%d", pop_period));
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Run the chosen case
    case (test_case)
      "read_order": case_read_order();
      "held_write": case_held_write();
      default: $fatal(1, "FLUSH FAIL: unknown case %s", test_case);
    endcase

    $display("flush %s: %0d writes and %0d reads taken, %0d entries recorded", test_case, write_count, read_count,
             entry_kind.size());
    if (errors != 0) begin
      $fatal(1, "FLUSH FAIL: case %s, %0d errors", test_case, errors);
    end
    $display("FLUSH PASS: case %s", test_case);
    $finish;
  end

endmodule
