// Combining buffer unit bench

`timescale 1ns / 1ps

module tb_wcb;

  import fbc_pkg::*;

  localparam int LINES = 48;
  localparam int PQ_SLOTS = 8;
  localparam int WD_SLOTS = 16;
  localparam int CLEAR_WORDS = 64;
  localparam logic [63:0] CLEAR_COLOR = 64'hC1EA_C1EA_5A5A_0F0F;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Port stimulus
  logic port_open = 1'b0;
  logic misaligned_clear = 1'b0;
  logic misaligned_sticky;
  logic pipe_wr_valid = 1'b0;
  logic pipe_wr_ready;
  logic [25:0] pipe_wr_addr = '0;
  logic [63:0] pipe_wr_data = '0;
  logic [7:0] pipe_wr_be = '0;
  logic pipe_rd_valid = 1'b0;
  logic pipe_rd_ready;
  logic [25:0] pipe_rd_addr = '0;

  // Between the units
  logic wr_valid;
  logic wr_ready;
  logic [25:3] wr_addr;
  logic [63:0] wr_data;
  logic [7:0] wr_be;
  logic [1:0] wr_held;
  logic rd_valid;
  logic rd_ready;
  logic [25:3] rd_addr;

  // Queues and registers
  logic wr_run = 1'b0;
  logic link_lost = 1'b0;
  logic pq_push;
  logic [PQ_WIDTH-1:0] pq_data;
  logic pq_full;
  logic wd_push;
  logic [WD_WIDTH-1:0] wd_data;
  logic [4:0] wd_free;
  logic rsv_ok = 1'b1;
  logic rsv_take;
  logic [1:0] rsv_beat;
  logic mask_commit = 1'b0;
  logic [63:0] mask_value = '1;
  logic flush_request = 1'b0;
  logic clear_request = 1'b0;
  logic [15:0] idle_limit = 16'd0;
  logic flush_busy;
  logic clear_pending;

  fbc_pipe_in u_pipe_in (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .misaligned_clear(misaligned_clear),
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
    .rd_ready(rd_ready),
    .rd_addr(rd_addr)
  );

  fbc_wcb #(
    .WCB_LINES(LINES)
  ) u_wcb (
    .clk(clk),
    .rst_n(rst_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_be(wr_be),
    .wr_held(wr_held),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_addr(rd_addr),
    .wr_run(wr_run),
    .link_lost(link_lost),
    .pq_push(pq_push),
    .pq_data(pq_data),
    .pq_full(pq_full),
    .wd_push(wd_push),
    .wd_data(wd_data),
    .wd_free(wd_free),
    .rsv_ok(rsv_ok),
    .rsv_take(rsv_take),
    .rsv_beat(rsv_beat),
    .mask_commit(mask_commit),
    .mask_value(mask_value),
    .flush_request(flush_request),
    .clear_request(clear_request),
    .idle_limit(idle_limit),
    .flush_busy(flush_busy),
    .clear_pending(clear_pending)
  );

  always #6.667 clk = !clk;

  // Reference image, updated as the port accepts
  logic [63:0] reference_image [logic [22:0]];
  logic [63:0] reference_mask = '1;
  logic [63:0] expected_reads [$];
  logic [1:0] expected_beats [$];
  logic [1:0] reserved_beats [$];

  // Memory side image, updated as the queues are taken
  logic [63:0] memory_image [logic [22:0]];
  logic [63:0] active_mask = '1;
  logic [PQ_WIDTH-1:0] pipe_queue [$];
  logic [WD_WIDTH-1:0] data_queue [$];
  int pop_percent = 100;
  int errors = 0;
  int reads_checked = 0;
  int masks_taken = 0;
  logic [22:0] trace_word;
  bit tracing = 1'b0;
  int lines_written = 0;
  int cycle = 0;
  int accepted_writes = 0;

  assign pq_full = pipe_queue.size() >= PQ_SLOTS;
  assign wd_free = 5'(WD_SLOTS - data_queue.size());

  function automatic logic [63:0] merge_word(logic [63:0] old_word, logic [63:0] new_word,
                                             logic [7:0] be, logic [63:0] bit_mask);
    logic [63:0] result;
    result = old_word;
    for (int b = 0; b < 8; b++) begin
      if (be[b]) begin
        result[8*b +: 8] = (old_word[8*b +: 8] & ~bit_mask[8*b +: 8])
                           | (new_word[8*b +: 8] & bit_mask[8*b +: 8]);
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] image_word(ref logic [63:0] image [logic [22:0]], input logic [22:0] word);
    if (image.exists(word)) begin
      return image[word];
    end
    return 64'd0;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Follow the port: a write comes before a read, a mask change or a clear of the same cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pipe_wr_valid && pipe_wr_ready) begin
      logic [22:0] word;
      word = pipe_wr_addr[25:3];
      reference_image[word] = merge_word(image_word(reference_image, word), pipe_wr_data,
                                         pipe_wr_be, reference_mask);
      accepted_writes++;
      if (tracing && word == trace_word) begin
        $display("trace %0d: port write be %h data %h mask %h gives %h", cycle, pipe_wr_be, pipe_wr_data,
                 reference_mask, reference_image[word]);
      end
    end
    if (pipe_rd_valid && pipe_rd_ready) begin
      expected_reads.push_back(image_word(reference_image, pipe_rd_addr[25:3]));
      expected_beats.push_back(pipe_rd_addr[4:3]);
      reserved_beats.push_back(pipe_rd_addr[4:3]);
    end
    if (mask_commit) begin
      reference_mask = mask_value;
    end
    if (clear_request) begin
      for (int w = 0; w < CLEAR_WORDS; w++) begin
        reference_image[23'(w)] = CLEAR_COLOR;
      end
      if (tracing) begin
        $display("trace %0d: clear requested", cycle);
      end
    end
    if (tracing && mask_commit) begin
      $display("trace %0d: mask %h committed", cycle, mask_value);
    end
  end

  // Memory side: take queue heads in order, then accept this cycle's pushes
  always @(posedge clk) begin
    if (pipe_queue.size() != 0 && $urandom_range(99) < pop_percent) begin
      logic [1:0] kind;
      logic [20:0] line;
      kind = pipe_queue[0][22:21];
      line = pipe_queue[0][20:0];
      case (kind)
        PQ_WRITE: begin
          if (data_queue.size() >= 4) begin
            void'(pipe_queue.pop_front());
            for (int beat = 0; beat < 4; beat++) begin
              logic [WD_WIDTH-1:0] entry;
              logic [22:0] word;
              entry = data_queue.pop_front();
              word = {line, 2'(beat)};
              if (entry[71:64] != 8'd0) begin
                memory_image[word] = merge_word(image_word(memory_image, word), entry[63:0],
                                                entry[71:64], active_mask);
              end
              if (tracing && word == trace_word) begin
                $display("trace %0d: memory write be %h data %h mask %h gives %h", cycle, entry[71:64],
                         entry[63:0], active_mask, image_word(memory_image, word));
              end
            end
            lines_written++;
          end
        end
        PQ_READ: begin
          logic [63:0] expected;
          logic [1:0] beat;
          logic [63:0] actual;
          void'(pipe_queue.pop_front());
          expected = expected_reads.pop_front();
          beat = expected_beats.pop_front();
          actual = image_word(memory_image, {line, beat});
          reads_checked++;
          if (actual !== expected) begin
            fail($sformatf("read of line %h beat %0d gave %h, expected %h", line, beat, actual, expected));
          end
        end
        PQ_CLEAR: begin
          void'(pipe_queue.pop_front());
          for (int w = 0; w < CLEAR_WORDS; w++) begin
            memory_image[23'(w)] = CLEAR_COLOR;
          end
          if (tracing) begin
            $display("trace %0d: memory clear", cycle);
          end
        end
        default: begin
          if (data_queue.size() >= 1) begin
            void'(pipe_queue.pop_front());
            active_mask = data_queue.pop_front()[63:0];
            masks_taken++;
            if (tracing) begin
              $display("trace %0d: memory mask %h", cycle, active_mask);
            end
          end
        end
      endcase
    end
    if (pq_push) begin
      if (pipe_queue.size() >= PQ_SLOTS) begin
        fail("push into a full pipe queue");
      end
      pipe_queue.push_back(pq_data);
    end
    if (wd_push) begin
      if (data_queue.size() >= WD_SLOTS) begin
        fail("push into a full write data FIFO");
      end
      data_queue.push_back(wd_data);
    end
    if (rsv_take) begin
      if (!rsv_ok) begin
        fail("reservation taken without space");
      end
      if (pq_data[22:21] != PQ_READ || !pq_push) begin
        fail("reservation without a READ entry");
      end
      if (reserved_beats.size() == 0 || rsv_beat != reserved_beats.pop_front()) begin
        fail("reservation for the wrong beat");
      end
    end
  end

  // Drivers change after the falling edge
  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_word(logic [25:0] addr, logic [63:0] data, logic [7:0] be);
    @(negedge clk);
    pipe_wr_valid = 1'b1;
    pipe_wr_addr = addr;
    pipe_wr_data = data;
    pipe_wr_be = be;
    @(posedge clk);
    while (!pipe_wr_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    pipe_wr_valid = 1'b0;
  endtask

  task automatic read_word(logic [25:0] addr);
    @(negedge clk);
    pipe_rd_valid = 1'b1;
    pipe_rd_addr = addr;
    @(posedge clk);
    while (!pipe_rd_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    pipe_rd_valid = 1'b0;
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // Flush until no line is open, since writes held behind a marker open lines after the flush
  task automatic drain_all();
    int waited;
    waited = 0;
    do begin
      pulse(flush_request);
      idle_cycles(2);
      while (flush_busy || pipe_queue.size() != 0 || u_wcb.read_busy || clear_pending
             || u_wcb.marker_stop || u_wcb.words_owed != 0 || wr_valid || rd_valid) begin
        @(negedge clk);
        waited++;
        if (waited > 20000) begin
          $fatal(1, "drain did not finish");
        end
      end
    end while (u_wcb.line_open != '0);
  endtask

  task automatic compare_images(string label);
    int compared;
    compared = 0;
    foreach (reference_image[word]) begin
      compared++;
      if (image_word(memory_image, word) !== reference_image[word]) begin
        fail($sformatf("%s: word %h is %h, expected %h", label, word,
                       image_word(memory_image, word), reference_image[word]));
      end
    end
    $display("%s: %0d words compared, %0d lines written, %0d reads checked", label, compared,
             lines_written, reads_checked);
  endtask

  // Random traffic over a small or a wide set of lines
  task automatic random_traffic(int cycles, int line_span, int write_percent, int read_percent,
                                bit with_markers);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (!pipe_wr_valid || pipe_wr_ready) begin
        pipe_wr_valid = $urandom_range(99) < write_percent;
        pipe_wr_addr = {3'd0, 18'($urandom_range(line_span - 1)), 2'($urandom), 3'd0};
        pipe_wr_data = {$urandom, $urandom};
        pipe_wr_be = 8'($urandom);
      end
      if (!pipe_rd_valid || pipe_rd_ready) begin
        pipe_rd_valid = $urandom_range(99) < read_percent;
        pipe_rd_addr = {3'd0, 18'($urandom_range(line_span - 1)), 2'($urandom), 3'd0};
      end
      rsv_ok = $urandom_range(99) < 80;
      flush_request = $urandom_range(999) < 3;
      if (with_markers) begin
        mask_commit = $urandom_range(999) < 4;
        mask_value = {$urandom, $urandom} | {$urandom, $urandom};
        clear_request = $urandom_range(999) < 2;
      end
    end
    @(negedge clk);
    pipe_wr_valid = 1'b0;
    pipe_rd_valid = 1'b0;
    flush_request = 1'b0;
    mask_commit = 1'b0;
    clear_request = 1'b0;
    rsv_ok = 1'b1;
  endtask

  initial begin
    int accepted;
    int stalls;

    tracing = $value$plusargs("trace_word=%h", trace_word);
    $display("reset");
    idle_cycles(3);
    rst_n = 1'b1;
    idle_cycles(2);
    wr_run = 1'b1;
    idle_cycles(4);
    port_open = 1'b1;
    idle_cycles(2);
    if (masks_taken != 1 || active_mask !== '1) begin
      fail("expected one MASK entry with all ones after the link started");
    end

    $display("throughput: 192 sequential writes with the memory side stopped");
    pop_percent = 0;
    accepted = 0;
    stalls = 0;
    @(negedge clk);
    while (accepted < 4 * LINES) begin
      pipe_wr_valid = 1'b1;
      pipe_wr_addr = 26'(accepted * 8 + 4096);
      pipe_wr_data = {32'(accepted), 32'hA5A5_0000 + 32'(accepted)};
      pipe_wr_be = 8'hFF;
      @(posedge clk);
      if (pipe_wr_ready) begin
        accepted++;
      end else if (accepted != 0) begin
        stalls++;
      end
      @(negedge clk);
    end
    pipe_wr_valid = 1'b0;
    $display("throughput: %0d writes accepted with %0d stall cycles", accepted, stalls);
    if (stalls != 0) begin
      fail("the write port stalled while lines were free");
    end
    pop_percent = 100;
    drain_all();
    compare_images("throughput");

    $display("directed: two writes to one beat at distances 0 to 3, then a read hit");
    for (int distance = 0; distance < 4; distance++) begin
      write_word(26'h10_0000 + 26'(distance * 32), 64'h1111_1111_1111_1111, 8'h0F);
      idle_cycles(distance);
      write_word(26'h10_0000 + 26'(distance * 32), 64'h2222_2222_2222_2222, 8'hF0);
      idle_cycles(distance);
      read_word(26'h10_0000 + 26'(distance * 32));
    end
    drain_all();
    compare_images("directed");

    $display("directed: misaligned status");
    write_word(26'h20_0003, 64'h3333, 8'h01);
    idle_cycles(3);
    if (!misaligned_sticky) begin
      fail("misaligned write not flagged");
    end
    pulse(misaligned_clear);
    idle_cycles(1);
    if (misaligned_sticky) begin
      fail("misaligned status not cleared");
    end
    reference_image[23'h4_0000] = merge_word(64'd0, 64'h3333, 8'h01, reference_mask);

    $display("random: narrow lines, slow memory side");
    pop_percent = 30;
    idle_limit = 16'd40;
    random_traffic(4000, 6, 70, 10, 1'b0);
    drain_all();
    compare_images("narrow");

    $display("random: wide lines, victims and reads");
    pop_percent = 60;
    random_traffic(6000, 160, 90, 5, 1'b0);
    drain_all();
    compare_images("wide");

    $display("random: markers");
    pop_percent = 50;
    random_traffic(6000, 40, 80, 0, 1'b1);
    drain_all();
    compare_images("markers");

    $display("link loss in mid traffic");
    fork
      random_traffic(3000, 40, 80, 5, 1'b0);
      begin
        idle_cycles(1500);
        port_open = 1'b0;
        wr_run = 1'b0;
        idle_cycles(6);
        if (u_wcb.line_open != '0 || u_wcb.words_owed != 0 || wr_valid || rd_valid) begin
          fail("state left behind after the link loss");
        end
        pipe_queue.delete();
        data_queue.delete();
        expected_reads.delete();
        expected_beats.delete();
        reserved_beats.delete();
        active_mask = '1;
        reference_image = memory_image;
        masks_taken = 0;
        wr_run = 1'b1;
        idle_cycles(4);
        port_open = 1'b1;
        for (int n = 0; n < 100 && masks_taken == 0; n++) begin
          @(negedge clk);
        end
        if (masks_taken != 1 || active_mask !== reference_mask) begin
          fail("the mask was not sent again after the link loss");
        end
      end
    join
    drain_all();
    compare_images("link loss");

    $display("idle eviction");
    idle_limit = 16'd30;
    write_word(26'h30_0000, 64'h4444, 8'h03);
    idle_cycles(60);
    if (pipe_queue.size() != 0 || u_wcb.line_open != '0) begin
      fail("idle eviction did not run");
    end
    compare_images("idle");

    if (errors == 0) begin
      $display("PASS: %0d writes accepted, %0d lines written, %0d reads checked", accepted_writes,
               lines_written, reads_checked);
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
