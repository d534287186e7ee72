// Line allocation order

module fbc_wcb_order #(
  parameter int LINES = 48,
  parameter int INDEX_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic append,
  input  logic [INDEX_BITS-1:0] append_index,
  input  logic remove,
  input  logic [INDEX_BITS-1:0] remove_index,

  output logic head_valid,
  output logic [INDEX_BITS-1:0] head_index
);

  logic [INDEX_BITS-1:0] slot [LINES];
  logic [LINES:0] slot_valid;
  logic [LINES:0] first_empty;
  logic [LINES-1:0] match;
  logic [INDEX_BITS-1:0] match_position;
  logic [INDEX_BITS-1:0] removed_position;
  logic [LINES-1:0] shift;
  logic found;
  logic removing;
  logic append_late;
  logic [INDEX_BITS-1:0] append_late_index;

  // Append one cycle late, which is safe because a line is never chosen in the cycle it opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_late <= 1'b0;
    end else begin
      append_late <= append && !clear;
    end
  end

  always_ff @(posedge clk) begin
    append_late_index <= append_index;
  end

  // Locate the removed line
  assign slot_valid[LINES] = 1'b0;
  assign first_empty[0] = !slot_valid[0];

  for (genvar k = 0; k < LINES; k++) begin : g_match
    assign match[k] = remove && slot_valid[k] && slot[k] == remove_index;
    assign first_empty[k+1] = slot_valid[k] && !slot_valid[k+1];
  end

  always_comb begin
    match_position = '0;
    for (int k = 0; k < LINES; k++) begin
      if (match[k]) begin
        match_position = match_position | INDEX_BITS'(k);
      end
    end
  end

  // Shift one cycle after the search, since the compare and the shift do not fit one cycle together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      removing <= 1'b0;
    end else if (clear) begin
      found <= 1'b0;
      removing <= 1'b0;
    end else begin
      found <= |match;
      removing <= remove;
    end
  end

  always_ff @(posedge clk) begin
    removed_position <= match_position;
  end

  for (genvar k = 0; k < LINES; k++) begin : g_shift
    if (k == (1 << INDEX_BITS) - 1) begin : g_top
      assign shift[k] = found;
    end else begin : g_compare
      assign shift[k] = found && INDEX_BITS'(k) >= removed_position;
    end
  end

  // Close the gap and append behind the last entry
  for (genvar k = 0; k < LINES; k++) begin : g_slot
    logic load;

    assign load = append_late && (found ? first_empty[k+1] : first_empty[k]);

    always_ff @(posedge clk) begin
      if (load) begin
        slot[k] <= append_late_index;
      end else if (shift[k]) begin
        slot[k] <= slot[(k+1)%LINES];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[k] <= 1'b0;
      end else if (clear) begin
        slot_valid[k] <= 1'b0;
      end else if (load) begin
        slot_valid[k] <= 1'b1;
      end else if (shift[k]) begin
        slot_valid[k] <= slot_valid[k+1];
      end
    end
  end

  assign head_valid = slot_valid[0] && !removing;
  assign head_index = slot[0];

endmodule
