// Write-combining buffer

module fbc_wcb
  import fbc_pkg::*;
#(
  parameter int WCB_LINES = 48
) (
  input  logic clk,
  input  logic test_enable,
  input  logic rst_n,

  input  logic wr_valid,
  output logic wr_ready,
  input  logic [25:3] wr_addr,
  input  logic [63:0] wr_data,
  input  logic [7:0] wr_be,
  input  logic [1:0] wr_held,

  input  logic rd_valid,
  output logic rd_busy,
  input  logic [25:3] rd_addr,
  input  logic rd_held,

  input  logic wr_run,
  input  logic link_lost,

  output logic pq_push,
  output logic [PQ_WIDTH-1:0] pq_data,
  input  logic pq_full,
  output logic wd_push,
  output logic [WD_WIDTH-1:0] wd_data,
  input  logic [4:0] wd_free,

  input  logic rsv_ok,
  output logic rsv_take,
  output logic [1:0] rsv_beat,

  input  logic mask_commit,
  input  logic [63:0] mask_value,
  input  logic flush_request,
  input  logic clear_request,
  input  logic [15:0] idle_limit,
  output logic flush_busy,
  output logic clear_pending,
  output logic marker_room
);

  localparam int INDEX_BITS = 6;
  localparam int SLOTS = 1 << INDEX_BITS;

  if (WCB_LINES < 32 || WCB_LINES > SLOTS) begin : g_lines_check
    $error("WCB_LINES must lie between 32 and 64");
  end

  // Link state
  logic discard;

  assign discard = !wr_run || link_lost;

  // Line state
  logic [SLOTS-1:0] line_open;
  logic [SLOTS-1:0] line_sealed;
  logic [SLOTS-1:0] line_evicting;
  logic [SLOTS-1:0] line_flush;
  logic [SLOTS-1:0] line_full;
  logic [SLOTS-1:0] read_flush_wait;
  // Words on gated clocks of their own
  /* verilator lint_off MULTIDRIVEN */
  logic [LINE_BITS-1:0] line_tag [SLOTS];
  logic [31:0] line_mask [SLOTS];
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0] line_beats [SLOTS];

  // Write and read lookup
  logic [SLOTS-1:0] write_match;
  logic write_hit;
  logic [INDEX_BITS-1:0] write_hit_index;
  logic [SLOTS-1:0] read_match;
  logic [INDEX_BITS-1:0] read_match_index;
  logic read_same_line;
  logic [SLOTS-1:0] free_lines;
  logic free_any;
  // Slots above WCB_LINES are never free
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0] free_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [INDEX_BITS-1:0] free_index;

  // Pipeline write
  logic write_gate;
  logic write_take;
  logic [INDEX_BITS-1:0] write_index;
  logic [31:0] write_mask;
  logic need_victim;

  // Data and mask write stage
  logic store_valid;
  logic [INDEX_BITS-1:0] store_index;
  logic [1:0] store_beat;
  logic [63:0] store_data;
  logic [7:0] store_be;
  logic [31:0] store_line_mask;
  logic [7:0] store_mask;

  // Pipeline read
  logic read_take;
  logic read_busy;
  logic [LINE_BITS-1:0] read_line;
  logic [1:0] read_beat;
  logic [INDEX_BITS-1:0] read_index;
  logic read_evict;
  logic read_push;
  logic read_waiting;
  logic read_flush_any;
  logic read_flush_only;

  // Eviction choice
  logic [SLOTS-1:0] full_candidates;
  logic [SLOTS-1:0] flush_candidates;
  logic full_any;
  logic flush_any;
  logic wait_any;
  logic [INDEX_BITS-1:0] full_index;
  logic [INDEX_BITS-1:0] flush_index;
  logic [INDEX_BITS-1:0] wait_index;
  logic order_valid;
  logic [INDEX_BITS-1:0] order_head;
  logic candidate_valid;
  logic candidate_wait;
  logic [INDEX_BITS-1:0] candidate_index;
  logic victim_ok;
  logic evicting_any;
  logic evict_room;
  logic evict_decide;
  logic [INDEX_BITS-1:0] evict_choice;
  logic [4:0] words_owed;
  logic [4:0] words_needed;

  // Eviction in progress
  logic evict_valid;
  logic [INDEX_BITS-1:0] evict_index;
  logic evict_flush;
  logic entry_push;
  logic drain_take;
  logic drain_valid;
  logic [INDEX_BITS-1:0] drain_index;
  logic [1:0] drain_beat;
  logic [3:0] drain_beats;
  logic drain_flush;
  logic sample_valid;
  logic sample_used;
  logic sample_flush;
  logic word_valid;
  logic word_used;
  logic word_flush;

  // Macro read data
  logic [31:0] data_low_word;
  logic [31:0] data_high_word;
  logic [7:0] mask_word;

  // Flush, idle and markers
  logic [15:0] idle_count;
  logic [15:0] idle_count_next;
  logic idle_fire;
  logic flush_trigger;
  logic [1:0] flush_owed;
  logic flush_cover;
  logic marker_stop;
  logic marker_is_clear;
  logic marker_push;
  logic [63:0] marker_mask;
  logic marker_after_read;
  logic clear_before_read;

  // Encode the write and read matches
  always_comb begin
    write_hit_index = '0;
    read_match_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (write_match[i]) begin
        write_hit_index = write_hit_index | INDEX_BITS'(i);
      end
      if (read_match[i]) begin
        read_match_index = read_match_index | INDEX_BITS'(i);
      end
    end
  end

  // Keep a write out of the line that a read of the same cycle seals, since the port took that read first
  assign read_same_line = rd_valid && rd_addr[25:5] == wr_addr[25:5];
  assign write_hit = |write_match && !read_same_line;
  assign free_lines = ~line_open & ~line_evicting;

  fbc_wcb_first #(
    .WIDTH(SLOTS),
    .INDEX_BITS(INDEX_BITS)
  ) u_free_first (
    .request(free_lines),
    .any(free_any),
    .first(free_first),
    .index(free_index)
  );

  // Accept a write on a hit or into a free line
  assign write_gate = !marker_stop;
  assign write_take = wr_valid && write_gate && (write_hit || free_any) && !discard;
  assign wr_ready = discard || (write_gate && (write_hit || free_any));
  assign write_index = write_hit ? write_hit_index : free_index;
  assign write_mask = {24'd0, wr_be} << {wr_addr[4:3], 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_victim <= 1'b0;
    end else begin
      need_victim <= wr_valid && write_gate && !write_hit && !free_any && !discard;
    end
  end

  // Line registers
  for (genvar i = 0; i < SLOTS; i++) begin : g_line
    if (i < WCB_LINES) begin : g_used
      logic live;
      logic write_here;
      logic evict_here;
      logic drained_here;
      logic tag_load;
      logic tag_clk;
      logic mask_clk;

      // Compare an open, unsealed line with the write and with the read
      assign live = line_open[i] && !line_sealed[i];
      assign write_match[i] = live && line_tag[i] == wr_addr[25:5];
      assign read_match[i] = live && line_tag[i] == rd_addr[25:5];
      assign line_full[i] = &line_mask[i];
      assign write_here = write_take && (write_hit ? write_match[i] : free_first[i]);
      assign evict_here = evict_decide && evict_choice == INDEX_BITS'(i);
      assign drained_here = drain_valid && drain_beat == 2'd3 && drain_index == INDEX_BITS'(i);

      for (genvar b = 0; b < 4; b++) begin : g_beat
        assign line_beats[i][b] = |line_mask[i][8*b +: 8];
      end

      // Clock the tag on an allocation and the mask on any write to the line
      assign tag_load = write_here && !write_hit;

      fbc_clock_gate u_tag_gate (
        .clk(clk),
        .enable(tag_load),
        .test_enable(test_enable),
        .gated_clk(tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        line_tag[i] <= wr_addr[25:5];
      end

      fbc_clock_gate u_mask_gate (
        .clk(clk),
        .enable(write_here),
        .test_enable(test_enable),
        .gated_clk(mask_clk)
      );

      always_ff @(posedge mask_clk) begin
        if (write_hit) begin
          line_mask[i] <= line_mask[i] | write_mask;
        end else begin
          line_mask[i] <= write_mask;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          line_open[i] <= 1'b0;
          line_evicting[i] <= 1'b0;
          line_flush[i] <= 1'b0;
        end else if (discard) begin
          line_open[i] <= 1'b0;
          line_evicting[i] <= 1'b0;
          line_flush[i] <= 1'b0;
        end else begin
          if (evict_here) begin
            line_open[i] <= 1'b0;
          end else if (write_here) begin
            line_open[i] <= 1'b1;
          end
          if (evict_here) begin
            line_evicting[i] <= 1'b1;
          end else if (drained_here) begin
            line_evicting[i] <= 1'b0;
          end
          line_flush[i] <= (line_flush[i] || (flush_trigger && line_open[i]) || (write_here && flush_cover))
                           && !evict_here;
        end
      end

      // Note the flushed lines that a new read must follow into the queue
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_flush_wait[i] <= 1'b0;
        end else if (discard || evict_here) begin
          read_flush_wait[i] <= 1'b0;
        end else if (read_take) begin
          read_flush_wait[i] <= line_flush[i];
        end
      end

      // Seal the line that a read hits until its eviction
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          line_sealed[i] <= 1'b0;
        end else if (discard || evict_here) begin
          line_sealed[i] <= 1'b0;
        end else if (read_take && read_match[i]) begin
          line_sealed[i] <= 1'b1;
        end
      end
    end else begin : g_unused
      assign write_match[i] = 1'b0;
      assign read_match[i] = 1'b0;
      assign line_full[i] = 1'b0;
      assign line_beats[i] = 4'd0;
      assign line_tag[i] = '0;
      assign line_mask[i] = '0;
      assign line_open[i] = 1'b0;
      assign line_sealed[i] = 1'b0;
      assign line_evicting[i] = 1'b1;
      assign line_flush[i] = 1'b0;
      assign read_flush_wait[i] = 1'b0;
    end
  end

  // Register the write for the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    store_index <= write_index;
    store_beat <= wr_addr[4:3];
    store_data <= wr_data;
    store_be <= wr_be;
  end

  // Take the merged beat mask from the flops, which already hold this write
  assign store_line_mask = line_mask[store_index];
  assign store_mask = store_line_mask[8*store_beat +: 8];

  // Take a pipeline read in the cycle it arrives and queue it behind its sealed line and earlier flushes
  assign read_take = rd_valid && !discard;
  assign read_evict = |line_sealed;
  assign read_flush_any = |read_flush_wait;
  assign read_push = read_busy && !clear_before_read && !read_evict && !read_flush_any && !entry_push && !pq_full
                     && rsv_ok && !discard;
  assign rd_busy = read_take || (read_busy && !read_push && !discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else if (discard) begin
      read_busy <= 1'b0;
    end else if (read_take) begin
      read_busy <= 1'b1;
    end else if (read_push) begin
      read_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_line <= rd_addr[25:5];
      read_beat <= rd_addr[4:3];
      read_index <= read_match_index;
    end
  end

  // Choose the next line to evict
  assign full_candidates = line_open & line_full;
  assign flush_candidates = line_open & (line_flush | {SLOTS{marker_stop}});

  fbc_wcb_first #(
    .WIDTH(SLOTS),
    .INDEX_BITS(INDEX_BITS)
  ) u_full_first (
    .request(full_candidates),
    .any(full_any),
    /* verilator lint_off PINCONNECTEMPTY */
    // The one-hot form is not needed here
    .first(),
    /* verilator lint_on PINCONNECTEMPTY */
    .index(full_index)
  );

  fbc_wcb_first #(
    .WIDTH(SLOTS),
    .INDEX_BITS(INDEX_BITS)
  ) u_flush_first (
    .request(flush_candidates),
    .any(flush_any),
    /* verilator lint_off PINCONNECTEMPTY */
    .first(),
    /* verilator lint_on PINCONNECTEMPTY */
    .index(flush_index)
  );

  fbc_wcb_first #(
    .WIDTH(SLOTS),
    .INDEX_BITS(INDEX_BITS)
  ) u_wait_first (
    .request(read_flush_wait),
    .any(wait_any),
    /* verilator lint_off PINCONNECTEMPTY */
    .first(),
    /* verilator lint_on PINCONNECTEMPTY */
    .index(wait_index)
  );

  fbc_wcb_order #(
    .LINES(WCB_LINES),
    .INDEX_BITS(INDEX_BITS)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .clear(discard),
    .append(write_take && !write_hit),
    .append_index(free_index),
    .remove(entry_push),
    .remove_index(evict_index),
    .head_valid(order_valid),
    .head_index(order_head)
  );

  // Offer only the lines of earlier flushes while a read waits for nothing else
  // Any other line can hold a write to the read's own line taken after the read.
  assign read_flush_only = read_busy && !read_evict && !clear_before_read;

  // Hold the best candidate for a cycle, which is safe because no decision follows another directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_wait <= 1'b0;
    end else if (read_flush_only) begin
      candidate_valid <= wait_any && !discard;
      candidate_wait <= 1'b1;
    end else begin
      candidate_valid <= (full_any || flush_any) && !discard;
      candidate_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_flush_only) begin
      candidate_index <= wait_index;
    end else if (full_any) begin
      candidate_index <= full_index;
    end else begin
      candidate_index <= flush_index;
    end
  end

  always_comb begin
    if (read_evict) begin
      evict_choice = read_index;
    end else if (candidate_valid) begin
      evict_choice = candidate_index;
    end else begin
      evict_choice = order_head;
    end
  end

  // Take one victim for a stalled miss, and none while a line is on its way out and will become free
  assign evicting_any = |line_evicting[WCB_LINES-1:0];
  assign victim_ok = need_victim && !free_any && !evicting_any && order_valid;
  assign words_needed = words_owed + 5'd4;
  assign drain_take = evict_valid && (!drain_valid || drain_beat == 2'd3) && !discard;
  assign evict_room = !discard && !pq_full && !entry_push && (!evict_valid || drain_take)
                      && wd_free >= words_needed;
  assign evict_decide = evict_room && (read_evict || (read_flush_only ? candidate_valid && candidate_wait
                                                                      : candidate_valid || victim_ok));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      entry_push <= 1'b0;
      words_owed <= 5'd0;
    end else if (discard) begin
      evict_valid <= 1'b0;
      entry_push <= 1'b0;
      words_owed <= 5'd0;
    end else begin
      if (evict_decide) begin
        evict_valid <= 1'b1;
      end else if (drain_take) begin
        evict_valid <= 1'b0;
      end
      entry_push <= evict_decide;
      words_owed <= words_owed + (evict_decide ? 5'd4 : 5'd0) - (word_valid ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (evict_decide) begin
      evict_index <= evict_choice;
      evict_flush <= line_flush[evict_choice] || marker_stop || flush_trigger;
    end
  end

  // Read the four beats through the macros' second port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      sample_valid <= 1'b0;
      word_valid <= 1'b0;
    end else if (discard) begin
      drain_valid <= 1'b0;
      sample_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (drain_take) begin
        drain_valid <= 1'b1;
      end else if (drain_beat == 2'd3) begin
        drain_valid <= 1'b0;
      end
      sample_valid <= drain_valid;
      word_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      drain_index <= evict_index;
      drain_beat <= 2'd0;
      drain_beats <= line_beats[evict_index];
      drain_flush <= evict_flush;
    end else if (drain_valid) begin
      drain_beat <= drain_beat + 2'd1;
    end
    sample_used <= drain_beats[drain_beat];
    sample_flush <= drain_flush;
    word_used <= sample_used;
    word_flush <= sample_flush;
  end

  fbc_sram_32x256 u_data_low (
    .clk(clk),
    .test_enable(test_enable),
    .p0_enable(store_valid),
    .p0_write(1'b1),
    .p0_wmask(store_be[3:0]),
    .p0_addr({store_index, store_beat}),
    .p0_wdata(store_data[31:0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .p0_rdata(),
    /* verilator lint_on PINCONNECTEMPTY */
    .p1_enable(drain_valid),
    .p1_addr({drain_index, drain_beat}),
    .p1_rdata(data_low_word)
  );

  fbc_sram_32x256 u_data_high (
    .clk(clk),
    .test_enable(test_enable),
    .p0_enable(store_valid),
    .p0_write(1'b1),
    .p0_wmask(store_be[7:4]),
    .p0_addr({store_index, store_beat}),
    .p0_wdata(store_data[63:32]),
    /* verilator lint_off PINCONNECTEMPTY */
    .p0_rdata(),
    /* verilator lint_on PINCONNECTEMPTY */
    .p1_enable(drain_valid),
    .p1_addr({drain_index, drain_beat}),
    .p1_rdata(data_high_word)
  );

  fbc_sram_8x1024 u_mask (
    .clk(clk),
    .test_enable(test_enable),
    .p0_enable(store_valid),
    .p0_write(1'b1),
    .p0_wmask(1'b1),
    .p0_addr({2'b00, store_index, store_beat}),
    .p0_wdata(store_mask),
    /* verilator lint_off PINCONNECTEMPTY */
    .p0_rdata(),
    /* verilator lint_on PINCONNECTEMPTY */
    .p1_enable(drain_valid),
    .p1_addr({2'b00, drain_index, drain_beat}),
    .p1_rdata(mask_word)
  );

  // Idle timer
  assign idle_count_next = idle_count + 16'd1;
  assign flush_trigger = flush_request || idle_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
      idle_fire <= 1'b0;
    end else if (discard || write_take) begin
      idle_count <= 16'd0;
      idle_fire <= 1'b0;
    end else begin
      if (idle_count != idle_limit) begin
        idle_count <= idle_count_next;
      end
      idle_fire <= idle_limit != 16'd0 && idle_count != idle_limit && idle_count_next == idle_limit;
    end
  end

  // Count the writes that the port held at the flush, which the flush must evict as well
  assign flush_cover = flush_trigger || flush_owed != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_owed <= 2'd0;
    end else if (discard) begin
      flush_owed <= 2'd0;
    end else if (flush_trigger) begin
      flush_owed <= wr_held - {1'b0, write_take};
    end else if (write_take && flush_owed != 2'd0) begin
      flush_owed <= flush_owed - 2'd1;
    end
  end

  // Clear and mask markers
  // At most one read is held in the port or in service, so each marker notes whether that read was
  // taken at the port before it, and then waits for it. A read waits for every clear requested before
  // the port took it. Meanwhile the flush and the markers pass it, since every line then holds only
  // writes taken before that clear. Otherwise a read in service goes ahead of every marker.
  assign read_waiting = (rd_held || read_busy) && !read_push;

  fbc_wcb_marker u_marker (
    .clk(clk),
    .rst_n(rst_n),
    .discard(discard),
    .clear_request(clear_request),
    .mask_commit(mask_commit),
    .mask_value(mask_value),
    .write_pop(wr_valid && wr_ready),
    .writes_held(wr_held),
    .marker_done(marker_push),
    .stop_writes(marker_stop),
    .head_is_clear(marker_is_clear),
    .head_mask(marker_mask),
    .clear_pending(clear_pending),
    .request_room(marker_room),
    .read_waiting(read_waiting),
    .read_push(read_push),
    .head_after_read(marker_after_read),
    .clear_before_read(clear_before_read)
  );

  assign marker_push = marker_stop && !marker_after_read && (!read_busy || clear_before_read) && !(|line_open)
                       && words_owed == 5'd0 && !pq_full && (marker_is_clear || wd_free != 5'd0) && !discard;

  // Queue pushes
  assign pq_push = (entry_push && !discard) || read_push || marker_push;
  assign rsv_take = read_push;
  assign rsv_beat = read_beat;

  always_comb begin
    if (entry_push) begin
      pq_data = {PQ_WRITE, line_tag[evict_index]};
    end else if (read_push) begin
      pq_data = {PQ_READ, read_line};
    end else if (marker_is_clear) begin
      pq_data = {PQ_CLEAR, {LINE_BITS{1'b0}}};
    end else begin
      pq_data = {PQ_MASK, {LINE_BITS{1'b0}}};
    end
  end

  assign wd_push = (word_valid && !discard) || (marker_push && !marker_is_clear);

  always_comb begin
    if (word_valid) begin
      wd_data = {mask_word & {8{word_used}}, data_high_word, data_low_word};
    end else begin
      wd_data = {8'h00, marker_mask};
    end
  end

  // Status
  assign flush_busy = (|line_flush) || flush_owed != 2'd0 || (evict_valid && evict_flush)
                      || (drain_valid && drain_flush) || (sample_valid && sample_flush) || (word_valid && word_flush);

endmodule
