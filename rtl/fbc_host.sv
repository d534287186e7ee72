// Host transfer control

module fbc_host
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_run,
  input  logic                 mem_ready,

  input  logic                 start,
  input  logic                 read_direction,
  input  logic [LINE_BITS-1:0] start_line,
  input  logic [15:0]          length,
  output logic                 busy,

  input  logic                 host_wr_valid,
  output logic                 host_wr_ready,
  input  logic [31:0]          host_wr_data,

  output logic                 hq_push,
  output logic [HQ_WIDTH-1:0]  hq_data,
  input  logic                 hq_full,
  input  logic [3:0]           hq_free,

  input  logic                 host_rsv_ok,
  output logic                 host_rsv_take,
  output logic                 read_start,
  output logic [15:0]          read_length,
  input  logic                 read_busy
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    PAD,
    READ
  } state_t;

  // Beats that can be on their way to the queue when ready is decided
  localparam logic [3:0] QUEUE_ROOM = 4'd4;

  state_t state;
  logic accept;
  logic port_open;

  logic word_valid;
  logic [31:0] word_data;
  logic ready_before;
  logic word_in;
  logic [15:0] accept_left;
  logic [15:0] accept_left_next;
  logic last_word;
  logic high_half;
  logic [31:0] low_word;
  logic ready_next;

  logic entry_valid;
  logic slot_free;
  logic produce;
  logic produce_pad;
  logic produce_read;
  logic [63:0] beat_data;
  logic [7:0] beat_enables;
  logic [1:0] beat;
  logic [LINE_BITS-1:0] line;
  logic [13:0] lines_left;
  logic [13:0] length_lines;

  logic entry_kind;
  logic entry_last;
  logic [LINE_BITS-1:0] entry_line;
  logic [7:0] entry_enables;
  logic [63:0] entry_data;

  // Start a transfer
  // A start while busy, with a zero length or without the link is ignored.
  // Busy is registered and covers the cycle of the start, so it also stands
  // for a state other than IDLE.
  assign port_open = link_run && mem_ready;
  assign accept = start && !busy && link_run && (length != 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= accept || (state != IDLE) || entry_valid || read_busy;
    end
  end
  assign read_start = accept && read_direction;
  assign read_length = length;
  assign length_lines = {1'b0, length[15:3]} + {13'd0, length[2:0] != 3'd0};

  // Register the write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      word_valid <= host_wr_valid;
      ready_before <= host_wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= host_wr_data;
  end

  // Count accepted words
  // The word of the current cycle is not seen until the next one, so ready
  // assumes it was taken and may drop for a cycle just before the end.
  assign word_in = word_valid && ready_before && (state == WRITE);
  assign accept_left_next = accept_left - {15'b0, word_in};
  assign last_word = word_in && (accept_left == 16'd1);

  always_comb begin
    ready_next = 1'b0;
    if ((state == WRITE) && port_open && (hq_free >= QUEUE_ROOM)) begin
      if (host_wr_ready) begin
        ready_next = accept_left_next >= 16'd2;
      end else begin
        ready_next = accept_left_next >= 16'd1;
      end
    end
  end

  // Pair words into beats
  assign slot_free = !entry_valid || hq_push;
  assign produce_pad = (state == PAD) && slot_free;
  assign produce_read = (state == READ) && slot_free && host_rsv_ok && link_run && (lines_left != 14'd0);
  assign produce = (word_in && (high_half || last_word)) || produce_pad;
  assign host_rsv_take = produce_read;

  always_comb begin
    if (state == PAD) begin
      beat_data = 64'd0;
      beat_enables = 8'h00;
    end else if (high_half) begin
      beat_data = {word_data, low_word};
      beat_enables = 8'hFF;
    end else begin
      beat_data = {32'd0, word_data};
      beat_enables = 8'h0F;
    end
  end

  always_ff @(posedge clk) begin
    if (word_in && !high_half) begin
      low_word <= word_data;
    end
  end

  // Step the transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      host_wr_ready <= 1'b0;
      accept_left <= 16'd0;
      high_half <= 1'b0;
      beat <= 2'd0;
      line <= '0;
      lines_left <= 14'd0;
    end else if (!link_run) begin
      state <= IDLE;
      host_wr_ready <= 1'b0;
      accept_left <= 16'd0;
      high_half <= 1'b0;
      beat <= 2'd0;
      lines_left <= 14'd0;
    end else begin
      host_wr_ready <= ready_next;
      accept_left <= accept_left_next;
      if (word_in) begin
        high_half <= !high_half && !last_word;
      end
      if (produce) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          line <= line + LINE_BITS'(1);
        end
      end
      if (produce_read) begin
        line <= line + LINE_BITS'(1);
        lines_left <= lines_left - 14'd1;
      end
      case (state)
        IDLE: begin
          if (accept) begin
            line <= start_line;
            beat <= 2'd0;
            high_half <= 1'b0;
            if (read_direction) begin
              state <= READ;
              lines_left <= length_lines;
            end else begin
              state <= WRITE;
              accept_left <= length;
            end
          end
        end
        WRITE: begin
          if (last_word) begin
            state <= (beat == 2'd3) ? IDLE : PAD;
          end
        end
        PAD: begin
          if (produce_pad && (beat == 2'd3)) begin
            state <= IDLE;
          end
        end
        READ: begin
          if (produce_read && (lines_left == 14'd1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the queue entry
  assign hq_push = entry_valid && !hq_full && link_run;
  assign hq_data = {entry_kind, entry_last, entry_line, entry_enables, entry_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (!link_run) begin
      entry_valid <= 1'b0;
    end else if (produce || produce_read) begin
      entry_valid <= 1'b1;
    end else if (hq_push) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      entry_kind <= HQ_WRITE;
      entry_last <= beat == 2'd3;
      entry_line <= line;
      entry_enables <= beat_enables;
      entry_data <= beat_data;
    end else if (produce_read) begin
      entry_kind <= HQ_READ;
      entry_last <= 1'b1;
      entry_line <= line;
      entry_enables <= 8'h00;
      entry_data <= 64'd0;
    end
  end

endmodule
