// Combining buffer unit bench

`timescale 1ns / 1ps

module tb_wcb;

  import fbc_pkg::*;

  localparam int LINES = 32;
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
  logic rd_busy;
  logic [25:3] rd_addr;
  logic rd_held;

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
  logic marker_room;
  logic marker_room_seen = 1'b1;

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
    .clear_pending(clear_pending),
    .marker_room(marker_room)
  );

  always #6.667 clk = !clk;

  // Stop a run that hangs
  localparam int WATCHDOG_CYCLES = 200000;

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "WCB FAIL: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    end
  end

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
  int write_entries = 0;
  logic [20:0] entry_lines [$];
  logic [1:0] entry_kinds [$];
  bit recording = 1'b0;
  int lookup_meetings = 0;
  int reads_taken = 0;
  int line_openings = 0;
  bit line_opened [int];

  bit hold_queue = 1'b0;

  assign pq_full = hold_queue || pipe_queue.size() >= PQ_SLOTS;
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

  // Record queue pushes for the directed cases
  always @(posedge clk) begin
    if (pq_push && pq_data[22:21] == PQ_WRITE) begin
      write_entries++;
    end
    if (pipe_wr_valid && pipe_wr_ready && !line_opened.exists(int'(pipe_wr_addr[25:5]))) begin
      line_openings++;
      line_opened[int'(pipe_wr_addr[25:5])] = 1'b1;
    end
    if (pipe_rd_valid && pipe_rd_ready) begin
      reads_taken++;
      line_opened.delete(int'(pipe_rd_addr[25:5]));
    end
    if (rd_valid && wr_valid && wr_ready && rd_addr[25:5] == wr_addr[25:5]) begin
      lookup_meetings++;
    end
    if (pq_push && recording) begin
      entry_kinds.push_back(pq_data[22:21]);
      entry_lines.push_back(pq_data[20:0]);
    end
  end

  // Check that no read arrives while the buffer serves another, since a waiting read would let
  // later writes pass it, and that a write is refused only without a free line or behind a marker
  always @(posedge clk) begin
    if (wr_run && rd_valid && u_wcb.read_busy) begin
      fail("read offered while the buffer serves another read");
    end
    if (wr_run && wr_valid && !wr_ready && !u_wcb.marker_stop && u_wcb.free_any) begin
      fail("write refused while a line is free");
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

  // Take the marker room a cycle ahead, as the register block does
  always @(posedge clk) begin
    marker_room_seen <= marker_room;
  end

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
        mask_commit = marker_room_seen && $urandom_range(999) < 4;
        mask_value = {$urandom, $urandom} | {$urandom, $urandom};
        clear_request = marker_room_seen && !mask_commit && $urandom_range(999) < 2;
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

  // Offer a stream of full-beat writes to consecutive words and, after every read_every writes, a
  // read of a word in the line being written or of a word in another region. Returns the stall
  // cycles of the write port while it was offered a write.
  task automatic writes_with_reads(int count, int read_every, bit read_hits, logic [25:0] base,
                                   output int stall_cycles);
    int offered;
    int taken;
    int reads_offered;
    stall_cycles = 0;
    offered = 0;
    taken = 0;
    reads_offered = 0;
    fork
      begin
        @(negedge clk);
        while (taken < count) begin
          pipe_wr_valid = 1'b1;
          pipe_wr_addr = base + 26'(taken * 8);
          pipe_wr_data = {32'(taken), 32'h5EA1_0000 + 32'(taken)};
          pipe_wr_be = 8'hFF;
          @(posedge clk);
          if (pipe_wr_ready) begin
            taken++;
          end else begin
            stall_cycles++;
          end
          @(negedge clk);
        end
        pipe_wr_valid = 1'b0;
      end
      begin
        bit read_taken;
        read_taken = 1'b0;
        while (taken < count) begin
          @(negedge clk);
          if (read_taken) begin
            pipe_rd_valid = 1'b0;
          end
          if (taken >= (reads_offered + 1) * read_every && !pipe_rd_valid) begin
            pipe_rd_valid = 1'b1;
            if (read_hits) begin
              pipe_rd_addr = base + 26'((taken - 1) * 8);
            end else begin
              pipe_rd_addr = base + 26'h20_0000 + 26'(taken * 8);
            end
            reads_offered++;
          end
          @(posedge clk);
          read_taken = pipe_rd_valid && pipe_rd_ready;
        end
        @(negedge clk);
        pipe_rd_valid = 1'b0;
      end
    join
  endtask

  // Offer a write and a read at the port in the same cycle
  task automatic write_and_read(logic [25:0] write_addr, logic [63:0] data, logic [7:0] be,
                                logic [25:0] read_addr);
    bit write_done;
    bit read_done;
    @(negedge clk);
    pipe_wr_valid = 1'b1;
    pipe_wr_addr = write_addr;
    pipe_wr_data = data;
    pipe_wr_be = be;
    pipe_rd_valid = 1'b1;
    pipe_rd_addr = read_addr;
    write_done = 1'b0;
    read_done = 1'b0;
    while (!write_done || !read_done) begin
      @(posedge clk);
      write_done = write_done || pipe_wr_ready;
      read_done = read_done || pipe_rd_ready;
      @(negedge clk);
      if (write_done) begin
        pipe_wr_valid = 1'b0;
      end
      if (read_done) begin
        pipe_rd_valid = 1'b0;
      end
    end
  endtask

  // Offer a write and a read together, and a second write in the next cycle
  task automatic write_read_write(logic [25:0] first_addr, logic [25:0] read_addr,
                                  logic [25:0] second_addr, logic [63:0] data);
    @(negedge clk);
    pipe_wr_valid = 1'b1;
    pipe_wr_addr = first_addr;
    pipe_wr_data = data;
    pipe_wr_be = 8'hFF;
    pipe_rd_valid = 1'b1;
    pipe_rd_addr = read_addr;
    @(posedge clk);
    if (!pipe_wr_ready || !pipe_rd_ready) begin
      fail("port not ready for the write and read pair");
    end
    @(negedge clk);
    pipe_rd_valid = 1'b0;
    pipe_wr_addr = second_addr;
    pipe_wr_data = ~data;
    @(posedge clk);
    while (!pipe_wr_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    pipe_wr_valid = 1'b0;
  endtask

  initial begin
    int accepted;
    int stalls;
    int count_before;
    int open_lines;
    int seed;

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end
    $display("combining buffer: seed %0d, %0d lines", seed, LINES);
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

    $display("throughput: %0d sequential writes with the memory side stopped", 4 * LINES);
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

    $display("directed: reads among writes, each read missing the buffer");
    pop_percent = 100;
    for (int every = 2; every <= 8; every = every * 2) begin
      count_before = reads_taken;
      writes_with_reads(512, every, 1'b0, 26'h08_0000 + 26'(every * 26'h1_0000), stalls);
      $display("reads among writes: a read every %0d writes, 512 writes and %0d reads with %0d stall cycles",
               every, reads_taken - count_before, stalls);
      if (stalls != 0) begin
        fail("a read that misses held the write port");
      end
    end
    drain_all();
    compare_images("reads among writes");

    $display("directed: reads among writes, each read hitting the line being written");
    for (int every = 2; every <= 8; every = every * 2) begin
      count_before = reads_taken;
      writes_with_reads(512, every, 1'b1, 26'h0C_0000 + 26'(every * 26'h1_0000), stalls);
      $display("reads among writes: a hit every %0d writes, %0d reads, write acceptance %0d%%", every,
               reads_taken - count_before, 51200 / (512 + stalls));
    end
    drain_all();
    compare_images("read hits among writes");

    $display("directed: writes opening %0d lines, reads hitting some of them, memory side stopped",
             LINES - 1);
    pop_percent = 0;
    begin
      int taken;
      int line;
      taken = 0;
      stalls = 0;
      line = 0;
      count_before = reads_taken;
      line_opened.delete();
      line_openings = 0;
      // Write two beats of a line, read it, then write its two other beats, which open a new line
      // while the read was taken
      fork
        begin
          @(negedge clk);
          while (line_openings < LINES - 1) begin
            pipe_wr_valid = 1'b1;
            pipe_wr_addr = 26'h14_0000 + 26'(line * 32 + (taken % 4) * 8);
            pipe_wr_data = {32'(taken), 32'h70C4_0000};
            pipe_wr_be = 8'hFF;
            @(posedge clk);
            if (pipe_wr_ready) begin
              taken++;
              if (taken % 4 == 0) begin
                line++;
              end
            end else begin
              stalls++;
            end
            #1;
            if (line_openings >= LINES - 1) begin
              break;
            end
            @(negedge clk);
          end
          @(negedge clk);
          pipe_wr_valid = 1'b0;
        end
        begin
          while (line_openings < LINES - 1) begin
            @(negedge clk);
            if (taken % 4 == 2 && !pipe_rd_valid) begin
              pipe_rd_valid = 1'b1;
              pipe_rd_addr = 26'h14_0000 + 26'(line * 32);
            end
            @(posedge clk);
            if (pipe_rd_valid && pipe_rd_ready) begin
              @(negedge clk);
              pipe_rd_valid = 1'b0;
            end
          end
          @(negedge clk);
          pipe_rd_valid = 1'b0;
        end
      join
      $display("opening lines: %0d writes over %0d line openings, %0d reads, %0d stall cycles", taken,
               line_openings, reads_taken - count_before, stalls);
      if (reads_taken - count_before < 4) begin
        fail("too few reads were taken to test the line count");
      end
      if (stalls != 0) begin
        fail("the write port stalled with fewer line openings than lines");
      end
    end
    pop_percent = 100;
    drain_all();
    compare_images("opening lines");

    $display("directed: a read hits a partial line, then more writes to that line");
    recording = 1'b1;
    entry_kinds.delete();
    entry_lines.delete();
    // Hold the queue so that the sealed line waits for its eviction while the writes go on
    write_word(26'h18_0000, 64'h0101_0101_0101_0101, 8'h0F);
    hold_queue = 1'b1;
    read_word(26'h18_0000);
    write_word(26'h18_0000, 64'h0202_0202_0202_0202, 8'hF0);
    write_word(26'h18_0008, 64'h0303_0303_0303_0303, 8'hFF);
    if (u_wcb.line_sealed == '0 || !wr_ready) begin
      fail("expected a sealed line and an open write port while the queue is held");
    end
    idle_cycles(4);
    hold_queue = 1'b0;
    read_word(26'h18_0008);
    write_word(26'h18_0010, 64'h0404_0404_0404_0404, 8'hFF);
    idle_cycles(20);
    recording = 1'b0;
    if (entry_kinds.size() != 4 || entry_kinds[0] != PQ_WRITE || entry_kinds[1] != PQ_READ
        || entry_kinds[2] != PQ_WRITE || entry_kinds[3] != PQ_READ
        || entry_lines[0] != 21'h0_C000 || entry_lines[2] != 21'h0_C000) begin
      fail($sformatf("expected WRITE, READ, WRITE, READ of line c000, got %0d entries", entry_kinds.size()));
    end
    open_lines = 0;
    for (int i = 0; i < LINES; i++) begin
      if (u_wcb.line_open[i]) begin
        open_lines++;
      end
    end
    if (open_lines != 1 || u_wcb.line_sealed != '0) begin
      fail("expected one open, unsealed line after the second read");
    end
    drain_all();
    compare_images("partial line");

    $display("directed: a write and a read of one word in the same port cycle");
    write_and_read(26'h1C_0000, 64'h0505_0505_0505_0505, 8'h3C, 26'h1C_0000);
    drain_all();
    compare_images("same port cycle");

    $display("directed: a later write meets a read of its line in the buffer's lookup");
    recording = 1'b1;
    entry_kinds.delete();
    entry_lines.delete();
    count_before = lookup_meetings;
    // The read waits at the port for the first write, so it reaches the lookup with the second
    write_read_write(26'h1C_0100, 26'h1C_0108, 26'h1C_0108, 64'h0606_0606_0606_0606);
    idle_cycles(10);
    write_read_write(26'h1C_0200, 26'h1C_0300, 26'h1C_0300, 64'h0808_0808_0808_0808);
    idle_cycles(10);
    recording = 1'b0;
    if (entry_kinds.size() != 3 || entry_kinds[0] != PQ_WRITE || entry_kinds[1] != PQ_READ
        || entry_kinds[2] != PQ_READ) begin
      fail($sformatf("expected WRITE, READ, READ, got %0d entries", entry_kinds.size()));
    end
    if (lookup_meetings - count_before != 2) begin
      fail($sformatf("%0d writes met a read of their line in the lookup, expected 2",
                     lookup_meetings - count_before));
    end
    drain_all();
    compare_images("same lookup cycle");

    $display("directed: a second read and a later write while the first read waits for its line");
    write_word(26'h1C_0400, 64'h0B0B_0B0B_0B0B_0B0B, 8'hFF);
    hold_queue = 1'b1;
    read_word(26'h1C_0400);
    fork
      begin
        read_word(26'h1C_0500);
        write_word(26'h1C_0500, 64'h0C0C_0C0C_0C0C_0C0C, 8'hFF);
      end
      begin
        idle_cycles(8);
        hold_queue = 1'b0;
      end
    join
    idle_cycles(10);
    drain_all();
    compare_images("second read");

    $display("directed: stalled misses over 100 partial lines evict exactly 68 lines, oldest first");
    recording = 1'b1;
    entry_kinds.delete();
    entry_lines.delete();
    count_before = write_entries;
    for (int n = 0; n < 100; n++) begin
      write_word(26'h20_0000 + 26'(n * 32), 64'h0A0A_0A0A_0A0A_0A0A + 64'(n), 8'h01);
    end
    idle_cycles(40);
    recording = 1'b0;
    $display("stalled misses: %0d lines evicted", write_entries - count_before);
    if (write_entries - count_before != 100 - LINES) begin
      fail($sformatf("%0d lines evicted for 100 partial lines, expected %0d", write_entries - count_before,
                     100 - LINES));
    end
    foreach (entry_lines[k]) begin
      if (entry_lines[k] != 21'h1_0000 + 21'(k)) begin
        fail($sformatf("eviction %0d took line %h, not the oldest", k, entry_lines[k]));
        break;
      end
    end
    drain_all();
    compare_images("stalled misses");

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
      $display("WCB PASS: %0d writes accepted, %0d lines written, %0d reads checked in %0d cycles",
               accepted_writes, lines_written, reads_checked, cycle);
    end else begin
      $fatal(1, "WCB FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
