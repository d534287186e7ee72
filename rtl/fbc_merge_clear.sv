// Write staging, bit-mask merge and rectangle clear

module fbc_merge_clear
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 rst_n,
  input  logic                 link_run,

  output logic                 pq_rd_pop,
  input  logic [PQ_WIDTH-1:0]  pq_rd_data,
  input  logic                 pq_rd_empty,
  output logic                 wd_rd_pop,
  input  logic [WD_WIDTH-1:0]  wd_rd_data,
  input  logic                 wd_rd_empty,
  output logic                 hq_rd_pop,
  input  logic [HQ_WIDTH-1:0]  hq_rd_data,
  input  logic                 hq_rd_empty,

  input  logic [WORD_BITS-1:0] clear_base,
  input  logic [15:0]          clear_width,
  input  logic [15:0]          clear_pitch,
  input  logic [15:0]          clear_height,
  input  logic [63:0]          clear_color_setting,

  output logic                 pipe_valid,
  output logic [1:0]           pipe_type,
  output logic [LINE_BITS-1:0] pipe_line,
  output logic                 pipe_buffer,
  output logic                 pipe_color,
  output logic [3:0]           pipe_skip,
  output logic                 pipe_pending,
  input  logic                 pipe_accept,
  input  logic                 pipe_slice,
  output logic                 pipe_staged,
  output logic                 pipe_stage_waiting,
  output logic                 pipe_buffer_wait,

  output logic                 host_valid,
  output logic                 host_read,
  output logic [LINE_BITS-1:0] host_line,
  output logic                 host_buffer,
  output logic                 host_pending,
  input  logic                 host_accept,
  input  logic                 host_slice,
  output logic                 host_staged,
  output logic                 host_stage_waiting,
  output logic                 host_buffer_wait,

  input  logic                 write_issue,
  input  logic                 write_issue_buffer,
  input  logic                 beat_buffer,
  input  logic [1:0]           beat_index,
  output logic [63:0]          beat_data,
  output logic [7:0]           beat_enable,
  output logic [63:0]          clear_color,
  input  logic                 release_valid,
  input  logic                 release_buffer,

  input  logic                 merge_valid,
  input  logic                 merge_buffer,
  input  logic [1:0]           merge_beat,
  input  logic [63:0]          merge_data,
  output logic [1:0]           buffer_merged,

  input  logic                 color_queued,
  output logic                 clear_busy,
  output logic                 clear_done
);

  localparam int BUFFERS = 2;
  localparam logic [1:0] CYCLE_READ = 2'd0;
  localparam logic [1:0] CYCLE_WRITE = 2'd1;
  localparam logic [1:0] CYCLE_MASKED = 2'd2;

  typedef enum logic [2:0] {
    PIPE_IDLE,
    PIPE_STAGE,
    PIPE_READY,
    CLEAR_SETUP,
    CLEAR_BURST
  } pipe_state_t;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_STAGE,
    HOST_READY
  } host_state_t;

  // Line buffers
  // Words on gated clocks of their own
  // A packed array, not a memory, because the mutant prover leaves a memory with a clock per word unmapped.
  /* verilator lint_off MULTIDRIVEN */
  logic [BUFFERS*4-1:0][63:0] line_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0] line_enable [BUFFERS*4];
  logic [BUFFERS-1:0] buffer_allocated;
  logic [BUFFERS-1:0] buffer_issued;
  logic [BUFFERS-1:0] buffer_masked;
  logic [BUFFERS-1:0] buffer_free;
  logic [BUFFERS-1:0] buffer_pipe_held;
  logic [BUFFERS-1:0] buffer_host_held;
  logic masked_pending;

  // Active bit mask
  logic [63:0] active_mask;
  logic mask_all_ones;

  // Queue heads
  logic [1:0] pq_kind;
  logic [LINE_BITS-1:0] pq_line;
  logic pq_ready;
  logic wd_ready;
  logic hq_kind;
  logic hq_last;
  logic [LINE_BITS-1:0] hq_line;
  logic [7:0] hq_enable;
  logic [63:0] hq_data;
  logic hq_ready;

  // Pipeline side
  pipe_state_t pipe_state;
  logic pipe_slot_free;
  logic pipe_alloc;
  logic pipe_pick;
  logic pipe_stage_buffer;
  logic [1:0] pipe_stage_beat;
  logic [LINE_BITS-1:0] pipe_stage_line;
  logic pipe_stage_write;

  // Host side
  host_state_t host_state;
  logic host_slot_free;
  logic host_alloc;
  logic host_pick;
  logic host_stage_buffer;
  logic [1:0] host_stage_beat;
  logic [LINE_BITS-1:0] host_stage_line;
  logic host_write;
  logic host_write_buffer;
  logic [1:0] host_write_beat;
  logic host_write_last;

  // Line buffer write port
  logic fill_valid;
  logic fill_merge;
  logic fill_buffer;
  logic [1:0] fill_beat;
  logic [63:0] fill_data;
  logic [7:0] fill_enable;

  // Clear generator
  logic [WORD_BITS-1:0] clear_row_start;
  logic [15:0] clear_lines_left;
  logic [15:0] clear_width_held;
  logic [15:0] clear_pitch_held;
  logic [LINE_BITS-1:0] clear_line;
  logic [14:0] clear_bursts_left;
  logic [3:0] clear_first_skip;
  logic [3:0] clear_last_skip;
  logic clear_first;
  logic [16:0] clear_span;
  logic [3:0] clear_skip;
  logic clear_emit;
  logic clear_ended;

  // Decode queue heads
  assign pq_kind = pq_rd_data[PQ_WIDTH-1 -: 2];
  assign pq_line = pq_rd_data[LINE_BITS-1:0];
  assign pq_ready = link_run && !pq_rd_empty;
  assign wd_ready = link_run && !wd_rd_empty;

  assign hq_kind = hq_rd_data[HQ_WIDTH-1];
  assign hq_last = hq_rd_data[HQ_WIDTH-2];
  assign hq_line = hq_rd_data[72 +: LINE_BITS];
  assign hq_enable = hq_rd_data[64 +: 8];
  assign hq_data = hq_rd_data[63:0];
  assign hq_ready = link_run && !hq_rd_empty;

  // Allocate line buffers
  // The pipeline takes the lowest free buffer and the host the highest, so both can start in one cycle.
  assign buffer_free = ~buffer_allocated & ~buffer_issued;
  assign masked_pending = |(buffer_allocated & buffer_masked & ~buffer_merged);

  always_comb begin
    pipe_pick = 1'b0;
    host_pick = 1'b0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (buffer_free[b]) begin
        pipe_pick = 1'(b);
      end
    end
    for (int b = 0; b < BUFFERS; b++) begin
      if (buffer_free[b]) begin
        host_pick = 1'(b);
      end
    end
  end

  assign pipe_slot_free = !pipe_valid || pipe_accept;
  assign host_slot_free = !host_valid || host_accept;

  // Stage a line write only in the source's own slice
  // A line staged in another slice holds its buffer until the next slice of its source, and the slice
  // owner would run on the one buffer left.
  assign pipe_alloc = pipe_slice && (pipe_state == PIPE_IDLE) && pq_ready && (pq_kind == PQ_WRITE) && (buffer_free != '0);
  assign host_alloc = host_slice && (host_state == HOST_IDLE) && hq_ready && (hq_kind == HQ_WRITE) && (buffer_free != '0) && !(pipe_alloc && (host_pick == pipe_pick)) && !merge_valid && !pipe_stage_write;

  // Pop the pipeline queue and write data
  always_comb begin
    pq_rd_pop = 1'b0;
    if ((pipe_state == PIPE_IDLE) && pq_ready) begin
      case (pq_kind)
        PQ_READ: pq_rd_pop = pipe_slot_free;
        PQ_WRITE: pq_rd_pop = pipe_alloc;
        PQ_MASK: pq_rd_pop = wd_ready && !masked_pending;
        default: pq_rd_pop = !clear_ended;
      endcase
    end
  end

  // Share one write port among the merge, pipeline staging and host staging, in that order
  assign pipe_stage_write = (pipe_state == PIPE_STAGE) && wd_ready && !merge_valid;
  assign wd_rd_pop = pipe_stage_write || (pq_rd_pop && (pq_kind == PQ_MASK));

  // Pop the host queue
  assign host_write = host_alloc || ((host_state == HOST_STAGE) && hq_ready && !merge_valid && !pipe_stage_write);
  assign host_write_buffer = (host_state == HOST_IDLE) ? host_pick : host_stage_buffer;
  assign host_write_beat = (host_state == HOST_IDLE) ? 2'd0 : host_stage_beat;
  assign host_write_last = hq_last || (host_write_beat == 2'd3);
  assign hq_rd_pop = host_write || ((host_state == HOST_IDLE) && hq_ready && (hq_kind == HQ_READ) && host_slot_free);

  // Form clear bursts
  // A burst's words outside the rectangle are skipped with the byte masks.
  assign clear_span = {1'b0, clear_width_held} + {15'd0, clear_row_start[1:0]} - 17'd1;
  assign clear_skip = (clear_first ? clear_first_skip : 4'd0) | ((clear_bursts_left == '0) ? clear_last_skip : 4'd0);
  assign clear_emit = (pipe_state == CLEAR_BURST) && pipe_slot_free;

  // Count a clear as done once its last burst has left the command queue
  // The next clear marker waits at the queue head meanwhile, so the bursts that remain are all this clear's.
  assign clear_done = link_run && clear_ended && !(pipe_valid && pipe_color) && !color_queued;

  // Run the pipeline side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_state <= PIPE_IDLE;
      pipe_stage_buffer <= '0;
      pipe_stage_beat <= '0;
      pipe_stage_line <= '0;
      pipe_valid <= 1'b0;
      pipe_type <= CYCLE_READ;
      pipe_line <= '0;
      pipe_buffer <= '0;
      pipe_color <= 1'b0;
      pipe_skip <= '0;
      active_mask <= '1;
      mask_all_ones <= 1'b1;
      clear_row_start <= '0;
      clear_lines_left <= '0;
      clear_width_held <= '0;
      clear_pitch_held <= '0;
      clear_color <= '0;
      clear_line <= '0;
      clear_bursts_left <= '0;
      clear_first_skip <= '0;
      clear_last_skip <= '0;
      clear_first <= 1'b0;
      clear_ended <= 1'b0;
    end else if (!link_run) begin
      pipe_state <= PIPE_IDLE;
      pipe_valid <= 1'b0;
      active_mask <= '1;
      mask_all_ones <= 1'b1;
      clear_ended <= 1'b0;
    end else begin
      if (pipe_accept) begin
        pipe_valid <= 1'b0;
      end

      if (clear_done) begin
        clear_ended <= 1'b0;
      end

      case (pipe_state)
        PIPE_IDLE: begin
          if (pq_rd_pop) begin
            case (pq_kind)
              PQ_READ: begin
                pipe_valid <= 1'b1;
                pipe_type <= CYCLE_READ;
                pipe_line <= pq_line;
                pipe_color <= 1'b0;
                pipe_skip <= '0;
              end
              PQ_WRITE: begin
                pipe_state <= PIPE_STAGE;
                pipe_stage_buffer <= pipe_pick;
                pipe_stage_beat <= '0;
                pipe_stage_line <= pq_line;
              end
              PQ_MASK: begin
                active_mask <= wd_rd_data[63:0];
                mask_all_ones <= (wd_rd_data[63:0] == '1);
              end
              default: begin
                pipe_state <= CLEAR_SETUP;
                clear_row_start <= clear_base;
                clear_lines_left <= (clear_width == '0) ? '0 : clear_height;
                clear_width_held <= clear_width;
                clear_pitch_held <= clear_pitch;
                clear_color <= clear_color_setting;
              end
            endcase
          end
        end

        PIPE_STAGE: begin
          if (pipe_stage_write) begin
            pipe_stage_beat <= pipe_stage_beat + 1'b1;
            if (pipe_stage_beat == 2'd3) begin
              pipe_state <= PIPE_READY;
            end
          end
        end

        PIPE_READY: begin
          if (pipe_slot_free) begin
            pipe_state <= PIPE_IDLE;
            pipe_valid <= 1'b1;
            pipe_type <= buffer_masked[pipe_stage_buffer] ? CYCLE_MASKED : CYCLE_WRITE;
            pipe_line <= pipe_stage_line;
            pipe_buffer <= pipe_stage_buffer;
            pipe_color <= 1'b0;
            pipe_skip <= '0;
          end
        end

        CLEAR_SETUP: begin
          if (clear_lines_left == '0) begin
            pipe_state <= PIPE_IDLE;
            clear_ended <= 1'b1;
          end else begin
            pipe_state <= CLEAR_BURST;
            clear_line <= clear_row_start[WORD_BITS-1:2];
            clear_bursts_left <= clear_span[16:2];
            clear_first <= 1'b1;
            for (int k = 0; k < 4; k++) begin
              clear_first_skip[k] <= (2'(k) < clear_row_start[1:0]);
              clear_last_skip[k] <= (2'(k) > clear_span[1:0]);
            end
          end
        end

        CLEAR_BURST: begin
          if (clear_emit) begin
            pipe_valid <= 1'b1;
            pipe_type <= CYCLE_WRITE;
            pipe_line <= clear_line;
            pipe_color <= 1'b1;
            pipe_skip <= clear_skip;
            clear_line <= clear_line + 1'b1;
            clear_first <= 1'b0;
            if (clear_bursts_left == '0) begin
              pipe_state <= CLEAR_SETUP;
              clear_row_start <= clear_row_start + WORD_BITS'(clear_pitch_held);
              clear_lines_left <= clear_lines_left - 1'b1;
            end else begin
              clear_bursts_left <= clear_bursts_left - 1'b1;
            end
          end
        end

        default: pipe_state <= PIPE_IDLE;
      endcase
    end
  end

  // Run the host side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_stage_buffer <= '0;
      host_stage_beat <= '0;
      host_stage_line <= '0;
      host_valid <= 1'b0;
      host_read <= 1'b0;
      host_line <= '0;
      host_buffer <= '0;
    end else if (!link_run) begin
      host_state <= HOST_IDLE;
      host_valid <= 1'b0;
    end else begin
      if (host_accept) begin
        host_valid <= 1'b0;
      end

      case (host_state)
        HOST_IDLE: begin
          if (host_alloc) begin
            host_state <= host_write_last ? HOST_READY : HOST_STAGE;
            host_stage_buffer <= host_pick;
            host_stage_beat <= 2'd1;
            host_stage_line <= hq_line;
          end else if (hq_rd_pop) begin
            host_valid <= 1'b1;
            host_read <= 1'b1;
            host_line <= hq_line;
          end
        end

        HOST_STAGE: begin
          if (host_write) begin
            host_stage_beat <= host_stage_beat + 1'b1;
            if (host_write_last) begin
              host_state <= HOST_READY;
            end
          end
        end

        HOST_READY: begin
          if (host_slot_free) begin
            host_state <= HOST_IDLE;
            host_valid <= 1'b1;
            host_read <= 1'b0;
            host_line <= host_stage_line;
            host_buffer <= host_stage_buffer;
          end
        end

        default: host_state <= HOST_IDLE;
      endcase
    end
  end

  // Track line buffer ownership
  // A flush keeps a buffer whose WRITE has issued, because its beats still leave for the bus.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_allocated <= '0;
      buffer_issued <= '0;
      buffer_masked <= '0;
      buffer_merged <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (!link_run) begin
          buffer_allocated[b] <= buffer_allocated[b] && buffer_issued[b];
        end else if (pipe_alloc && (pipe_pick == 1'(b))) begin
          buffer_allocated[b] <= 1'b1;
          buffer_masked[b] <= !mask_all_ones;
          buffer_merged[b] <= 1'b0;
        end else if (host_alloc && (host_pick == 1'(b))) begin
          buffer_allocated[b] <= 1'b1;
          buffer_masked[b] <= 1'b0;
          buffer_merged[b] <= 1'b0;
        end

        if (merge_valid && (merge_buffer == 1'(b)) && (merge_beat == 2'd3)) begin
          buffer_merged[b] <= 1'b1;
        end

        if (write_issue && (write_issue_buffer == 1'(b))) begin
          buffer_issued[b] <= 1'b1;
        end

        if (release_valid && (release_buffer == 1'(b))) begin
          buffer_allocated[b] <= 1'b0;
          buffer_issued[b] <= 1'b0;
        end
      end
    end
  end

  // Fill and merge the line buffers
  // A merge writes only the bits that the active mask leaves to memory.
  // A host line that ends early leaves its later beats with no byte enabled.
  assign fill_valid = merge_valid || pipe_stage_write || host_write;
  assign fill_merge = merge_valid;

  always_comb begin
    if (merge_valid) begin
      fill_buffer = merge_buffer;
      fill_beat = merge_beat;
      fill_data = merge_data;
      fill_enable = '0;
    end else if (pipe_stage_write) begin
      fill_buffer = pipe_stage_buffer;
      fill_beat = pipe_stage_beat;
      fill_data = wd_rd_data[63:0];
      fill_enable = wd_rd_data[71:64];
    end else begin
      fill_buffer = host_write_buffer;
      fill_beat = host_write_beat;
      fill_data = hq_data;
      fill_enable = hq_enable;
    end
  end

  // Write each beat word through its own clock gate
  // The gate opens for a fill or merge of that beat, and the merge's bit mask stays a hold inside the word.
  for (genvar n = 0; n < BUFFERS * 4; n++) begin : g_beat
    logic load;
    logic beat_clk;

    assign load = fill_valid && ({fill_buffer, fill_beat} == 3'(n));

    fbc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (!fill_merge || !active_mask[bit_index]) begin
          line_data[n][bit_index] <= fill_data[bit_index];
        end
      end
    end
  end

  // Take the byte enables of a fill, and clear them for a host line
  always_ff @(posedge clk) begin
    for (int n = 0; n < BUFFERS * 4; n++) begin
      if (fill_valid && ({fill_buffer, fill_beat} == 3'(n))) begin
        if (!fill_merge) begin
          line_enable[n] <= fill_enable;
        end
      end else if (host_alloc && (host_pick == 1'(n / 4))) begin
        line_enable[n] <= '0;
      end
    end
  end

  // Read beats for the bus
  assign beat_data = line_data[{beat_buffer, beat_index}];
  assign beat_enable = line_enable[{beat_buffer, beat_index}];

  // Find buffers that only their source's slice can free
  // A buffer whose WRITE is in the command queue frees without any slice.
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      buffer_pipe_held[b] = (((pipe_state == PIPE_STAGE) || (pipe_state == PIPE_READY)) && (pipe_stage_buffer == 1'(b)))
                         || (pipe_valid && !pipe_color && (pipe_type != CYCLE_READ) && (pipe_buffer == 1'(b)));
      buffer_host_held[b] = ((host_state != HOST_IDLE) && (host_stage_buffer == 1'(b)))
                         || (host_valid && !host_read && (host_buffer == 1'(b)));
    end
  end

  // Report activity
  // A line write at a queue head still counts while it waits for a buffer that frees without the other
  // source's slice. A buffer held for the other slice would idle this slice to its count.
  assign pipe_staged = (buffer_pipe_held != '0);
  assign host_staged = (buffer_host_held != '0);
  assign pipe_pending = pipe_valid || (pipe_state != PIPE_IDLE) || (pq_ready && ((pq_kind != PQ_WRITE) || (buffer_host_held != '1)));
  assign host_pending = host_valid || (host_state != HOST_IDLE) || (hq_ready && ((hq_kind == HQ_READ) || (buffer_pipe_held != '1)));
  assign pipe_stage_waiting = (pipe_state == PIPE_STAGE) && !wd_ready;
  assign host_stage_waiting = (host_state == HOST_STAGE) && !hq_ready;

  // Flag a source whose only request is a line write waiting for a buffer
  assign pipe_buffer_wait = !pipe_valid && (pipe_state == PIPE_IDLE) && pq_ready && (pq_kind == PQ_WRITE) && (buffer_free == '0);
  assign host_buffer_wait = !host_valid && (host_state == HOST_IDLE) && hq_ready && (hq_kind == HQ_WRITE) && (buffer_free == '0);
  assign clear_busy = (pipe_state == CLEAR_SETUP) || (pipe_state == CLEAR_BURST) || (pipe_valid && pipe_color);

endmodule
