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
  output logic clear_pending,
  output logic request_room,

  input  logic read_waiting,
  input  logic read_push,
  output logic head_after_read,
  output logic clear_before_read
);

  localparam int DEPTH = 4;

  logic request_clear;
  logic request_mask;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_clear;
  logic [DEPTH-1:0] entry_mask;
  logic [DEPTH-1:0] entry_read;
  logic [1:0] entry_barrier [DEPTH];
  logic [63:0] entry_value [DEPTH];
  logic [63:0] mask_latest;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] clear_next;
  logic [DEPTH-1:0] mask_next;
  logic [DEPTH-1:0] read_next;
  logic [1:0] barrier_next [DEPTH];
  logic [63:0] value_next [DEPTH];
  logic [1:0] assigned;
  logic [1:0] new_barrier;
  logic head_remove;
  logic placed;
  logic [2:0] entries_used;
  logic tail_valid;
  logic [1:0] tail;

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
  assign head_remove = marker_done;

  // Count the entries and the requests on their way
  // A register write that starts a request is held while this count leaves no
  // entry free. The count includes the request pulse of the cycle, which the
  // register block sends a cycle after the access it held.
  always_comb begin
    entries_used = 3'd0;
    for (int k = 0; k < DEPTH; k++) begin
      entries_used = entries_used + {2'd0, entry_valid[k]};
    end
    entries_used = entries_used + {2'd0, request_clear || request_mask};
    entries_used = entries_used + {2'd0, clear_request || mask_commit};
  end

  assign request_room = entries_used < 3'(DEPTH);

  // Order the markers against the one read
  assign head_after_read = entry_valid[0] && entry_read[0];
  assign clear_before_read = |(entry_valid & entry_clear & ~entry_read);

  always_comb begin
    placed = 1'b0;
    valid_next = entry_valid;
    clear_next = entry_clear;
    mask_next = entry_mask;
    read_next = entry_read;
    barrier_next = entry_barrier;
    value_next = entry_value;

    // Retire a barrier write
    if (write_pop && entry_valid[0] && entry_barrier[0] != 2'd0) begin
      barrier_next[0] = entry_barrier[0] - 2'd1;
    end

    // Close the gap behind a finished head
    if (head_remove) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        valid_next[k] = entry_valid[k+1];
        clear_next[k] = entry_clear[k+1];
        mask_next[k] = entry_mask[k+1];
        read_next[k] = entry_read[k+1];
        barrier_next[k] = entry_barrier[k+1];
        value_next[k] = entry_value[k+1];
      end
      valid_next[DEPTH-1] = 1'b0;
      clear_next[DEPTH-1] = 1'b0;
      mask_next[DEPTH-1] = 1'b0;
      read_next[DEPTH-1] = 1'b0;
      barrier_next[DEPTH-1] = 2'd0;
    end

    // Release the markers that wait for the read
    if (read_push) begin
      read_next = '0;
    end

    // Replace the value of a last mask entry that no write has passed since
    // That mask would apply to no write, so dropping it changes nothing.
    tail_valid = 1'b0;
    tail = 2'd0;
    for (int k = 0; k < DEPTH; k++) begin
      if (valid_next[k]) begin
        tail_valid = 1'b1;
        tail = 2'(k);
      end
    end
    if (request_mask && new_barrier == 2'd0 && tail_valid && mask_next[tail]) begin
      value_next[tail] = mask_latest;
      read_next[tail] = read_next[tail] || read_waiting;
      placed = 1'b1;
    end

    // Append any other request in the first free entry
    // The register hold keeps an entry free for every request, so none is
    // folded into an earlier one across a write, which would then pass it.
    if (request_clear || request_mask) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (!placed && !valid_next[k]) begin
          valid_next[k] = 1'b1;
          clear_next[k] = request_clear;
          mask_next[k] = request_mask;
          read_next[k] = read_waiting;
          barrier_next[k] = new_barrier;
          value_next[k] = mask_latest;
          placed = 1'b1;
        end
      end
    end
  end

  // Check that no request is lost or shares an entry
  always_ff @(posedge clk) begin
    if (rst_n && !discard && (request_clear || request_mask)) begin
      assert (placed);
      assert (!(request_clear && request_mask));
    end
  end

  // A link round leaves one mask marker queued, since the memory side restarts with its reset mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 4'b0001;
      entry_clear <= '0;
      entry_mask <= 4'b0001;
      entry_read <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        entry_barrier[k] <= 2'd0;
        entry_value[k] <= '1;
      end
    end else if (discard) begin
      entry_valid <= 4'b0001;
      entry_clear <= '0;
      entry_mask <= 4'b0001;
      entry_read <= '0;
      entry_value[0] <= mask_latest;
      for (int k = 0; k < DEPTH; k++) begin
        entry_barrier[k] <= 2'd0;
      end
    end else begin
      entry_valid <= valid_next;
      entry_clear <= clear_next;
      entry_mask <= mask_next;
      entry_read <= read_next;
      entry_barrier <= barrier_next;
      entry_value <= value_next;
    end
  end

  assign clear_pending = request_clear || (|(entry_valid & entry_clear));

endmodule
