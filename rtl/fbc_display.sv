// Display address generator

module fbc_display
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_run,

  input  logic                 enable,
  // The registers hold bits [1:0] of these at zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0] base,
  input  logic [15:0]          pitch,
  input  logic [15:0]          width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]          height,

  input  logic                 disp_frame,
  output logic                 disp_flush,

  input  logic                 disp_rsv_ok,
  output logic                 disp_rsv_take,

  output logic                 dq_push,
  output logic [DQ_WIDTH-1:0]  dq_data,
  input  logic                 dq_full
);

  logic frame_request;
  logic running;
  logic running_before;
  logic restart;
  logic push;
  logic [LINE_BITS-1:0] base_line;
  logic [13:0] width_lines;
  logic [13:0] pitch_lines;
  logic [LINE_BITS-1:0] line_address;
  logic [LINE_BITS-1:0] row_start;
  logic [LINE_BITS-1:0] next_row_start;
  logic [13:0] column;
  logic [15:0] row;
  logic column_last;
  logic row_last;

  assign width_lines = width[15:2];
  assign pitch_lines = pitch[15:2];
  assign base_line = base[WORD_BITS-1:2];

  // Register the frame pulse and the run condition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_request <= 1'b0;
      running <= 1'b0;
      running_before <= 1'b0;
    end else begin
      frame_request <= disp_frame;
      running <= enable && link_run && (width_lines != 14'd0) && (height != 16'd0);
      running_before <= running;
    end
  end

  // Restart at the frame base
  // Starting the stream again after a stop also flushes, so that no word
  // from before the stop is shown ahead of the frame's first word.
  assign restart = frame_request || (running && !running_before);
  assign disp_flush = restart;

  // Request a line when its space is reserved
  assign push = running && link_run && !restart && disp_rsv_ok && !dq_full;
  assign disp_rsv_take = push;
  assign dq_push = push;
  assign dq_data = line_address;

  // Step through the frame in raster order
  assign column_last = (column + 14'd1) >= width_lines;
  assign row_last = (row + 16'd1) >= height;
  assign next_row_start = row_start + LINE_BITS'(pitch_lines);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_address <= '0;
      row_start <= '0;
      column <= 14'd0;
      row <= 16'd0;
    end else if (restart) begin
      line_address <= base_line;
      row_start <= base_line;
      column <= 14'd0;
      row <= 16'd0;
    end else if (push) begin
      if (!column_last) begin
        line_address <= line_address + LINE_BITS'(1);
        column <= column + 14'd1;
      end else if (!row_last) begin
        line_address <= next_row_start;
        row_start <= next_row_start;
        column <= 14'd0;
        row <= row + 16'd1;
      end else begin
        line_address <= base_line;
        row_start <= base_line;
        column <= 14'd0;
        row <= 16'd0;
      end
    end
  end

endmodule
