// Clear and mask marker queue

module fbc_wcb_marker (
  input  logic clk,
  input  logic rst_n,
  input  logic discard,

  input  logic clear_request,
  input  logic mask_commit,
  input  logic [63:0] mask_value,

  input  logic write_pop,
  input  logic [1:0] writes_held,

  input  logic marker_done,
  output logic stop_writes,
  output logic head_is_clear,
  output logic [63:0] head_mask,
  output logic clear_pending
);

  localparam int DEPTH = 4;

  logic request_clear;
  logic request_mask;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_clear;
  logic [DEPTH-1:0] entry_mask;
  logic [1:0] entry_barrier [DEPTH];
  logic [63:0] entry_value [DEPTH];
  logic [63:0] mask_latest;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] clear_next;
  logic [DEPTH-1:0] mask_next;
  logic [1:0] barrier_next [DEPTH];
  logic [63:0] value_next [DEPTH];
  logic [1:0] assigned;
  logic [1:0] new_barrier;
  logic head_remove;
  logic placed;

  // Register the requests, so the writes they cover are all held in the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_clear <= 1'b0;
      request_mask <= 1'b0;
      mask_latest <= '1;
    end else begin
      request_clear <= clear_request && !discard;
      request_mask <= mask_commit && !discard;
      if (mask_commit) begin
        mask_latest <= mask_value;
      end
    end
  end

  // Count the held writes that belong to queued markers, never more than the port holds
  always_comb begin
    assigned = 2'd0;
    for (int k = 0; k < DEPTH; k++) begin
      if (entry_valid[k]) begin
        assigned = assigned + entry_barrier[k];
      end
    end
  end

  // The writes still held when a request arrived go ahead of its marker
  assign new_barrier = writes_held - assigned - {1'b0, !entry_valid[0] && write_pop};

  assign stop_writes = entry_valid[0] && entry_barrier[0] == 2'd0;
  assign head_is_clear = !entry_mask[0];
  assign head_mask = entry_value[0];
  assign head_remove = marker_done && !(entry_mask[0] && entry_clear[0]);

  always_comb begin
    placed = 1'b0;
    valid_next = entry_valid;
    clear_next = entry_clear;
    mask_next = entry_mask;
    barrier_next = entry_barrier;
    value_next = entry_value;

    // Retire a barrier write or the head's first marker
    if (write_pop && entry_valid[0] && entry_barrier[0] != 2'd0) begin
      barrier_next[0] = entry_barrier[0] - 2'd1;
    end
    if (marker_done && entry_mask[0]) begin
      mask_next[0] = 1'b0;
    end

    // Close the gap behind a finished head
    if (head_remove) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        valid_next[k] = entry_valid[k+1];
        clear_next[k] = entry_clear[k+1];
        mask_next[k] = entry_mask[k+1];
        barrier_next[k] = entry_barrier[k+1];
        value_next[k] = entry_value[k+1];
      end
      valid_next[DEPTH-1] = 1'b0;
      clear_next[DEPTH-1] = 1'b0;
      mask_next[DEPTH-1] = 1'b0;
      barrier_next[DEPTH-1] = 2'd0;
    end

    // Append a request, or fold it into the last entry when the queue is full
    if (request_clear || request_mask) begin
      if (valid_next[DEPTH-1]) begin
        clear_next[DEPTH-1] = clear_next[DEPTH-1] || request_clear;
        mask_next[DEPTH-1] = mask_next[DEPTH-1] || request_mask;
        barrier_next[DEPTH-1] = barrier_next[DEPTH-1] + new_barrier;
        if (request_mask) begin
          value_next[DEPTH-1] = mask_latest;
        end
      end else begin
        placed = 1'b0;
        for (int k = 0; k < DEPTH; k++) begin
          if (!placed && !valid_next[k]) begin
            valid_next[k] = 1'b1;
            clear_next[k] = request_clear;
            mask_next[k] = request_mask;
            barrier_next[k] = new_barrier;
            value_next[k] = mask_latest;
            placed = 1'b1;
          end
        end
      end
    end
  end

  // A link round leaves one mask marker queued, since the memory side restarts with its reset mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 4'b0001;
      entry_clear <= '0;
      entry_mask <= 4'b0001;
      for (int k = 0; k < DEPTH; k++) begin
        entry_barrier[k] <= 2'd0;
        entry_value[k] <= '1;
      end
    end else if (discard) begin
      entry_valid <= 4'b0001;
      entry_clear <= '0;
      entry_mask <= 4'b0001;
      entry_value[0] <= mask_latest;
      for (int k = 0; k < DEPTH; k++) begin
        entry_barrier[k] <= 2'd0;
      end
    end else begin
      entry_valid <= valid_next;
      entry_clear <= clear_next;
      entry_mask <= mask_next;
      entry_barrier <= barrier_next;
      entry_value <= value_next;
    end
  end

  assign clear_pending = request_clear || (|(entry_valid & entry_clear));

endmodule
