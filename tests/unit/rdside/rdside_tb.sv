// Core read side unit bench

`timescale 1ns / 1ps

module rdside_tb;

  import fbc_pkg::*;

  localparam real PERIOD = 13.333;
  localparam int TRAFFIC_CYCLES = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_run = 1'b0;
  logic mem_ready = 1'b0;

  // Register access bus
  logic acc_valid = 1'b0;
  logic acc_write = 1'b0;
  logic [7:0] acc_addr = 8'd0;
  logic [31:0] acc_wdata = 32'd0;
  logic [31:0] acc_rdata;

  // Core register outputs
  logic mask_commit;
  logic [63:0] mask_value;
  logic flush_request;
  logic clear_request;
  logic misaligned_clear;
  logic [15:0] idle_limit;
  logic [WORD_BITS-1:0] disp_base;
  logic [15:0] disp_pitch;
  logic [15:0] disp_width;
  logic [15:0] disp_height;
  logic disp_enable;
  logic host_start;
  logic host_read;
  logic [LINE_BITS-1:0] host_line;
  logic [15:0] host_length;
  logic host_busy;

  // Queues between the units and the memory side
  logic [RR_WIDTH-1:0] rr_data = '0;
  logic rr_empty = 1'b1;
  logic rr_pop;
  logic dq_push;
  logic [DQ_WIDTH-1:0] dq_data;
  logic dq_full = 1'b0;
  logic hq_push;
  logic [HQ_WIDTH-1:0] hq_data;
  logic hq_full = 1'b0;
  logic [3:0] hq_free = 4'd8;

  // Reservations
  logic rsv_ok;
  logic rsv_take;
  logic [1:0] rsv_beat;
  logic disp_rsv_ok;
  logic disp_rsv_take;
  logic disp_flush;
  logic host_rsv_ok;
  logic host_rsv_take;
  logic host_read_start;
  logic [15:0] host_read_length;
  logic host_read_busy;

  // Ports
  logic pipe_rdata_valid;
  logic pipe_rdata_ready = 1'b0;
  logic [63:0] pipe_rdata;
  logic disp_valid;
  logic disp_ready = 1'b0;
  logic [63:0] disp_data;
  logic disp_frame = 1'b0;
  logic host_rd_valid;
  logic host_rd_ready = 1'b0;
  logic [31:0] host_rd_data;
  logic host_wr_valid = 1'b0;
  logic host_wr_ready;
  logic [31:0] host_wr_data = 32'd0;

  // Bench controls
  logic want_read = 1'b0;
  logic [WORD_BITS-1:0] read_word = '0;
  int ready_percent = 70;
  bit pipe_traffic = 1'b0;
  int errors = 0;

  always #(PERIOD / 2.0) clk = !clk;

  // Units under test
  fbc_core_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_hold(),
    .mask_commit(mask_commit),
    .mask_value(mask_value),
    .flush_request(flush_request),
    .clear_request(clear_request),
    .misaligned_clear(misaligned_clear),
    .idle_limit(idle_limit),
    .disp_base(disp_base),
    .disp_pitch(disp_pitch),
    .disp_width(disp_width),
    .disp_height(disp_height),
    .disp_enable(disp_enable),
    .host_start(host_start),
    .host_read(host_read),
    .host_line(host_line),
    .host_length(host_length),
    .misaligned(1'b1),
    .clear_pending(1'b0),
    .mem_ready(mem_ready),
    .flush_busy(1'b1),
    .host_busy(host_busy),
    .marker_room(1'b1)
  );

  fbc_display u_display (
    .clk(clk),
    .rst_n(rst_n),
    .link_run(link_run),
    .enable(disp_enable),
    .base(disp_base),
    .pitch(disp_pitch),
    .width(disp_width),
    .height(disp_height),
    .disp_frame(disp_frame),
    .disp_flush(disp_flush),
    .disp_rsv_ok(disp_rsv_ok),
    .disp_rsv_take(disp_rsv_take),
    .dq_push(dq_push),
    .dq_data(dq_data),
    .dq_full(dq_full)
  );

  fbc_host u_host (
    .clk(clk),
    .rst_n(rst_n),
    .link_run(link_run),
    .mem_ready(mem_ready),
    .start(host_start),
    .read_direction(host_read),
    .start_line(host_line),
    .length(host_length),
    .busy(host_busy),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_data(host_wr_data),
    .hq_push(hq_push),
    .hq_data(hq_data),
    .hq_full(hq_full),
    .hq_free(hq_free),
    .host_rsv_ok(host_rsv_ok),
    .host_rsv_take(host_rsv_take),
    .read_start(host_read_start),
    .read_length(host_read_length),
    .read_busy(host_read_busy)
  );

  fbc_read_bufs u_bufs (
    .clk(clk),
    .test_enable(1'b0),
    .rst_n(rst_n),
    .link_run(link_run),
    .rr_data(rr_data),
    .rr_empty(rr_empty),
    .rr_pop(rr_pop),
    .rsv_ok(rsv_ok),
    .rsv_take(rsv_take),
    .rsv_beat(rsv_beat),
    .disp_rsv_ok(disp_rsv_ok),
    .disp_rsv_take(disp_rsv_take),
    .disp_frame(disp_frame),
    .disp_flush(disp_flush),
    .host_rsv_ok(host_rsv_ok),
    .host_rsv_take(host_rsv_take),
    .host_read_start(host_read_start),
    .host_read_length(host_read_length),
    .host_read_busy(host_read_busy),
    .pipe_rdata_valid(pipe_rdata_valid),
    .pipe_rdata_ready(pipe_rdata_ready),
    .pipe_rdata(pipe_rdata),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data)
  );

  // Memory contents
  logic [63:0] written [logic [WORD_BITS-1:0]];

  function automatic logic [63:0] word_value(logic [WORD_BITS-1:0] word);
    if (written.exists(word)) begin
      return written[word];
    end
    return {8'hA5, 1'b0, word, 8'h3C, 1'b0, ~word};
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%t %s", $realtime, message);
  endfunction

  // Memory side model
  typedef struct {
    logic [1:0] dest;
    logic [LINE_BITS-1:0] line;
  } request_t;

  request_t pipe_queue [$];
  request_t disp_queue [$];
  request_t host_queue [$];
  logic [RR_WIDTH-1:0] return_queue [$];
  logic [HQ_WIDTH-1:0] host_entries [$];
  request_t burst;
  int burst_beat = -1;
  int turn = 0;
  int beats_sent = 0;
  int corrupt_beat = -1;
  int write_beat = 0;
  logic [LINE_BITS-1:0] write_line;

  function automatic void take_host_entry(logic [HQ_WIDTH-1:0] entry);
    logic kind;
    logic last;
    logic [LINE_BITS-1:0] line;
    logic [7:0] enables;
    logic [63:0] data;
    logic [63:0] merged;
    logic [WORD_BITS-1:0] word;
    {kind, last, line, enables, data} = entry;
    if (kind == HQ_READ) begin
      if (!last) begin
        fail("host read entry without last");
      end
      host_queue.push_back('{dest: DEST_HOST, line: line});
      return;
    end
    if (write_beat == 0) begin
      write_line = line;
    end else if (line != write_line) begin
      fail($sformatf("host write beat %0d of line %h carries line %h", write_beat, write_line, line));
    end
    if (last != (write_beat == 3)) begin
      fail($sformatf("host write last flag %0d on beat %0d", last, write_beat));
    end
    word = {line, 2'(write_beat)};
    merged = word_value(word);
    for (int i = 0; i < 8; i++) begin
      if (enables[i]) begin
        merged[8*i +: 8] = data[8*i +: 8];
      end
    end
    written[word] = merged;
    write_beat = (write_beat + 1) % 4;
  endfunction

  function automatic void serve_next();
    for (int k = 0; k < 3; k++) begin
      int pick;
      pick = (turn + k) % 3;
      if ((pick == 0) && (pipe_queue.size() != 0)) begin
        burst = pipe_queue.pop_front();
        burst_beat = 0;
      end else if ((pick == 1) && (disp_queue.size() != 0)) begin
        burst = disp_queue.pop_front();
        burst_beat = 0;
      end else if ((pick == 2) && (host_queue.size() != 0)) begin
        burst = host_queue.pop_front();
        burst_beat = 0;
      end
      if (burst_beat == 0) begin
        turn = (pick + 1) % 3;
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!link_run) begin
      pipe_queue.delete();
      disp_queue.delete();
      host_queue.delete();
      return_queue.delete();
      host_entries.delete();
      burst_beat = -1;
      write_beat = 0;
    end else begin
      if (rr_pop) begin
        void'(return_queue.pop_front());
      end
      if (rsv_take) begin
        pipe_queue.push_back('{dest: DEST_PIPE, line: read_word[WORD_BITS-1:2]});
      end
      if (dq_push) begin
        if (disp_queue.size() >= DQ_DEPTH) begin
          fail("display queue overflow");
        end
        disp_queue.push_back('{dest: DEST_DISP, line: dq_data});
      end
      if (hq_push) begin
        if (host_entries.size() >= HQ_DEPTH) begin
          fail("host queue overflow");
        end
        host_entries.push_back(hq_data);
      end
      if ((host_entries.size() != 0) && ($urandom_range(99) < 60)) begin
        take_host_entry(host_entries.pop_front());
      end
      if ((burst_beat < 0) && (return_queue.size() <= RR_DEPTH - 4) && ($urandom_range(99) < 60)) begin
        serve_next();
      end
      // Flip one bit in a run of beats to show that the checks catch it
      if (burst_beat >= 0) begin
        logic [63:0] value;
        value = word_value({burst.line, 2'(burst_beat)});
        if ((corrupt_beat >= 0) && (beats_sent >= corrupt_beat) && (beats_sent < corrupt_beat + 16)) begin
          value[17] = !value[17];
        end
        beats_sent++;
        return_queue.push_back({burst.dest, value});
        burst_beat = (burst_beat == 3) ? -1 : burst_beat + 1;
      end
    end
    rr_empty <= return_queue.size() == 0;
    rr_data <= (return_queue.size() != 0) ? return_queue[0] : 'x;
    dq_full <= disp_queue.size() >= DQ_DEPTH;
    hq_full <= host_entries.size() >= HQ_DEPTH;
    hq_free <= 4'(HQ_DEPTH - host_entries.size());
  end

  // Pipeline reads
  logic [63:0] pipe_expected [$];
  int pipe_words = 0;

  assign rsv_take = want_read && rsv_ok && link_run;

  always @(posedge clk) begin
    if (rsv_take) begin
      pipe_expected.push_back(word_value(read_word));
    end
    if (pipe_rdata_valid && pipe_rdata_ready) begin
      pipe_words++;
      if (pipe_expected.size() == 0) begin
        fail("pipeline word without a request");
      end else if (pipe_rdata !== pipe_expected[0]) begin
        fail($sformatf("pipeline word %h, expected %h", pipe_rdata, pipe_expected[0]));
        void'(pipe_expected.pop_front());
      end else begin
        void'(pipe_expected.pop_front());
      end
    end
    if (!link_run) begin
      pipe_expected.delete();
    end
    want_read <= pipe_traffic && ($urandom_range(99) < 50);
    read_word <= WORD_BITS'(23'h40000 + $urandom_range(4095));
    pipe_rdata_ready <= $urandom_range(99) < ready_percent;
  end

  assign rsv_beat = read_word[1:0];

  // Display stream check
  int disp_index = 0;
  int disp_words = 0;
  bit disp_checking = 1'b1;
  logic [WORD_BITS-1:0] check_base;
  int check_pitch;
  int check_width;
  int check_height;
  logic [WORD_BITS-1:0] next_base;
  int next_pitch;
  int next_width;
  int next_height;

  function automatic logic [WORD_BITS-1:0] frame_word(int index);
    int row;
    int column;
    row = (index / check_width) % check_height;
    column = index % check_width;
    return WORD_BITS'(check_base + row * check_pitch + column);
  endfunction

  always @(posedge clk) begin
    if (disp_valid && disp_ready && disp_checking) begin
      if (disp_data !== word_value(frame_word(disp_index))) begin
        fail($sformatf("display word %0d is %h, expected %h", disp_index, disp_data, word_value(frame_word(disp_index))));
      end
      disp_index++;
      disp_words++;
    end
    if (disp_frame || !link_run) begin
      disp_index = 0;
      disp_checking = 1'b1;
      check_base = next_base;
      check_pitch = next_pitch;
      check_width = next_width;
      check_height = next_height;
    end
    disp_ready <= $urandom_range(99) < ready_percent;
  end

  // Host stream check
  logic [63:0] host_expected [$];
  int host_words = 0;

  always @(posedge clk) begin
    if (host_rd_valid && host_rd_ready) begin
      host_words++;
      if (host_expected.size() == 0) begin
        fail("host word past the transfer length");
      end else begin
        if (host_rd_data !== host_expected[0][31:0]) begin
          fail($sformatf("host word %h, expected %h", host_rd_data, host_expected[0][31:0]));
        end
        void'(host_expected.pop_front());
      end
    end
    host_rd_ready <= $urandom_range(99) < ready_percent;
  end

  // Register access
  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    @(negedge clk);
    acc_valid = 1'b1;
    acc_write = 1'b1;
    acc_addr = address;
    acc_wdata = value;
    @(negedge clk);
    acc_valid = 1'b0;
    acc_write = 1'b0;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    acc_valid = 1'b1;
    acc_write = 1'b0;
    acc_addr = address;
    @(negedge clk);
    acc_valid = 1'b0;
    value = acc_rdata;
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] value);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== value) begin
      fail($sformatf("register %h reads %h, expected %h", address, seen, value));
    end
  endtask

  // Host transfers
  task automatic host_write(logic [25:0] address, int length);
    reg_write(REG_HOST_ADDR, 32'(address));
    reg_write(REG_HOST_LENGTH, 32'(length));
    reg_write(REG_HOST_CONTROL, 32'h2);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      host_wr_valid = 1'b1;
      host_wr_data = 32'hC0DE_0000 + 32'(i);
      while (1) begin
        @(posedge clk);
        if (host_wr_ready) begin
          break;
        end
      end
      if ($urandom_range(99) < 30) begin
        @(negedge clk);
        host_wr_valid = 1'b0;
        host_wr_data = 32'hDEAD_BEEF;
      end
    end
    @(negedge clk);
    host_wr_valid = 1'b0;
    wait_host_idle();
  endtask

  task automatic host_read_expect(logic [25:0] address, int length);
    for (int i = 0; i < length; i++) begin
      logic [WORD_BITS-1:0] word;
      logic [63:0] value;
      word = WORD_BITS'(address >> 3) + WORD_BITS'(i / 2);
      value = word_value(word);
      host_expected.push_back((i % 2) ? {32'd0, value[63:32]} : {32'd0, value[31:0]});
    end
    reg_write(REG_HOST_ADDR, 32'(address));
    reg_write(REG_HOST_LENGTH, 32'(length));
    reg_write(REG_HOST_CONTROL, 32'h3);
    wait_host_idle();
    if (host_expected.size() != 0) begin
      fail($sformatf("host read left %0d words undelivered", host_expected.size()));
      host_expected.delete();
    end
  endtask

  task automatic wait_host_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (20) @(posedge clk);
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[4] && (polls < 500));
    if (status[4]) begin
      fail("host transfer never finished");
    end
    repeat (40) @(posedge clk);
  endtask

  // Display setup
  task automatic display_setup(logic [WORD_BITS-1:0] base, int pitch, int width, int height);
    reg_write(REG_DISP_BASE, 32'(base));
    reg_write(REG_DISP_PITCH, 32'(pitch));
    reg_write(REG_DISP_WIDTH, 32'(width));
    reg_write(REG_DISP_HEIGHT, 32'(height));
    next_base = base;
    next_pitch = pitch;
    next_width = width;
    next_height = height;
    if (!disp_enable) begin
      check_base = base;
      check_pitch = pitch;
      check_width = width;
      check_height = height;
    end
  endtask

  task automatic pulse_frame();
    @(negedge clk);
    disp_frame = 1'b1;
    @(negedge clk);
    disp_frame = 1'b0;
  endtask

  // Check outputs after reset
  task automatic check_quiet(string when);
    if ((pipe_rdata_valid !== 1'b0) || (disp_valid !== 1'b0) || (host_rd_valid !== 1'b0) ||
        (host_wr_ready !== 1'b0) || (hq_push !== 1'b0) || (dq_push !== 1'b0) || (rr_pop !== 1'b0) ||
        (rsv_ok !== 1'b0) || (disp_rsv_ok !== 1'b0) || (host_rsv_ok !== 1'b0) || (host_busy !== 1'b0) ||
        (mask_commit !== 1'b0) || (flush_request !== 1'b0) || (clear_request !== 1'b0) ||
        (misaligned_clear !== 1'b0) || (host_start !== 1'b0) || (disp_flush !== 1'b0)) begin
      fail($sformatf("control outputs not quiet %s", when));
    end
  endtask

  initial begin
    logic [31:0] value;

    if ($value$plusargs("corrupt_beat=%d", corrupt_beat)) begin
      $display("rdside: corrupting 16 return beats from beat %0d", corrupt_beat);
    end

    $display("rdside: reset");
    repeat (3) @(posedge clk);
    #1;
    check_quiet("in reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check_quiet("after reset");

    $display("rdside: register reset values");
    expect_reg(REG_BIT_MASK_LO, 32'hFFFF_FFFF);
    expect_reg(REG_BIT_MASK_HI, 32'hFFFF_FFFF);
    expect_reg(REG_WCB_IDLE, 32'(RESET_WCB_IDLE));
    expect_reg(REG_DISP_BASE, 32'd0);
    expect_reg(REG_DISP_PITCH, 32'(RESET_DISP_PITCH));
    expect_reg(REG_DISP_WIDTH, 32'(RESET_DISP_WIDTH));
    expect_reg(REG_DISP_HEIGHT, 32'(RESET_DISP_HEIGHT));
    expect_reg(REG_DISP_CONTROL, 32'd0);
    expect_reg(REG_HOST_ADDR, 32'd0);
    expect_reg(REG_HOST_LENGTH, 32'd0);
    expect_reg(REG_HOST_CONTROL, 32'd0);
    expect_reg(REG_CONTROL, 32'd0);
    expect_reg(8'hBF, 32'd0);
    expect_reg(REG_STATUS, 32'h0000_0009);
    if (mask_value !== '1) begin
      fail("mask value after reset");
    end

    $display("rdside: register writes");
    reg_write(REG_BIT_MASK_LO, 32'h1234_5678);
    if (mask_value !== '1) begin
      fail("staged low half changed the mask in use");
    end
    reg_write(REG_BIT_MASK_HI, 32'h9ABC_DEF0);
    if (mask_value !== 64'h9ABC_DEF0_1234_5678) begin
      fail($sformatf("mask value %h after commit", mask_value));
    end
    expect_reg(REG_BIT_MASK_LO, 32'h1234_5678);
    reg_write(REG_WCB_IDLE, 32'h0001_0007);
    expect_reg(REG_WCB_IDLE, 32'h0000_0007);
    reg_write(REG_DISP_BASE, 32'hFFFF_FFFF);
    expect_reg(REG_DISP_BASE, 32'h007F_FFFC);
    reg_write(REG_HOST_ADDR, 32'hFFFF_FFFF);
    expect_reg(REG_HOST_ADDR, 32'h03FF_FFE0);

    $display("rdside: link up");
    @(negedge clk);
    link_run = 1'b1;
    mem_ready = 1'b1;
    expect_reg(REG_STATUS, 32'h0000_000D);

    $display("rdside: display and pipeline traffic");
    display_setup(23'h1000, 24, 16, 5);
    reg_write(REG_DISP_CONTROL, 32'd1);
    pipe_traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    $display("rdside: %0d display words so far", disp_words);
    if (disp_words < 500) begin
      fail("display stream too slow");
    end

    $display("rdside: frame restarts");
    for (int i = 0; i < 12; i++) begin
      repeat ($urandom_range(300, 20)) @(posedge clk);
      // Stop checking while the geometry is inconsistent
      if (i == 6) begin
        disp_checking = 1'b0;
        display_setup(23'h2200, 40, 32, 3);
      end
      pulse_frame();
    end
    repeat (2000) @(posedge clk);

    $display("rdside: drain rate from a full buffer");
    ready_percent = 0;
    repeat (1500) @(posedge clk);
    ready_percent = 100;
    begin
      int start_words;
      start_words = disp_words;
      repeat (200) @(posedge clk);
      $display("rdside: %0d display words in 200 cycles", disp_words - start_words);
      if (disp_words - start_words < 198) begin
        fail("display drain below one word a cycle");
      end
    end
    repeat (2000) @(posedge clk);
    ready_percent = 70;

    $display("rdside: host write and read back");
    host_write(26'h010_0000, 13);
    host_read_expect(26'h010_0000, 13);
    host_write(26'h010_0400, 40);
    host_read_expect(26'h010_0400, 40);
    host_read_expect(26'h010_0400, 1);
    host_read_expect(26'h020_0000, 200);
    host_read_expect(26'h020_0020, 7);
    host_read_expect(26'h020_0000, 600);

    $display("rdside: link loss in mid traffic");
    repeat (100) @(posedge clk);
    for (int i = 0; i < 120; i++) begin
      logic [63:0] value;
      value = word_value(WORD_BITS'(23'h6_0000 + i / 2));
      host_expected.push_back((i % 2) ? {32'd0, value[63:32]} : {32'd0, value[31:0]});
    end
    reg_write(REG_HOST_ADDR, 32'h0030_0000);
    reg_write(REG_HOST_LENGTH, 32'd120);
    reg_write(REG_HOST_CONTROL, 32'h3);
    repeat (30) @(posedge clk);
    @(negedge clk);
    link_run = 1'b0;
    @(posedge clk);
    #1;
    host_expected.delete();
    repeat (20) @(posedge clk);
    #1;
    if (pipe_rdata_valid || disp_valid || host_rd_valid || host_busy) begin
      fail("ports still active while the link is down");
    end
    @(negedge clk);
    link_run = 1'b1;
    repeat (2000) @(posedge clk);
    host_read_expect(26'h020_0100, 33);

    $display("rdside: core reset in mid traffic");
    @(negedge clk);
    rst_n = 1'b0;
    link_run = 1'b0;
    #1;
    check_quiet("in core reset");
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    #1;
    check_quiet("after core reset");
    @(negedge clk);
    link_run = 1'b1;
    display_setup(23'h1000, 24, 16, 5);
    reg_write(REG_DISP_CONTROL, 32'd1);
    repeat (1500) @(posedge clk);
    host_read_expect(26'h020_0000, 9);

    pipe_traffic = 1'b0;
    repeat (500) @(posedge clk);
    if (pipe_expected.size() != 0) begin
      fail($sformatf("%0d pipeline reads unanswered", pipe_expected.size()));
    end
    $display("rdside: %0d pipeline words, %0d display words, %0d host words", pipe_words, disp_words, host_words);
    if (errors == 0) begin
      $display("rdside: PASS");
    end else begin
      $display("rdside: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
