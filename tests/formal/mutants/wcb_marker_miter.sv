// Marker queue against its mutant

module wcb_marker_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        discard,
  input logic        clear_request,
  input logic        mask_commit,
  input logic [63:0] mask_value,
  input logic        write_pop,
  input logic [1:0]  writes_held,
  input logic        marker_done,
  input logic        read_waiting,
  input logic        read_push
);

  logic        original_stop;
  logic        original_clear;
  logic [63:0] original_mask;
  logic        original_pending;
  logic        original_room;
  logic        original_after_read;
  logic        original_clear_first;
  logic        mutant_stop;
  logic        mutant_clear;
  logic [63:0] mutant_mask;
  logic        mutant_pending;
  logic        mutant_room;
  logic        mutant_after_read;
  logic        mutant_clear_first;

  fbc_wcb_marker_original u_original (
    .clk(clk),
    .rst_n(rst_n),
    .discard(discard),
    .clear_request(clear_request),
    .mask_commit(mask_commit),
    .mask_value(mask_value),
    .write_pop(write_pop),
    .writes_held(writes_held),
    .marker_done(marker_done),
    .stop_writes(original_stop),
    .head_is_clear(original_clear),
    .head_mask(original_mask),
    .clear_pending(original_pending),
    .request_room(original_room),
    .read_waiting(read_waiting),
    .read_push(read_push),
    .head_after_read(original_after_read),
    .clear_before_read(original_clear_first)
  );

  fbc_wcb_marker_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .discard(discard),
    .clear_request(clear_request),
    .mask_commit(mask_commit),
    .mask_value(mask_value),
    .write_pop(write_pop),
    .writes_held(writes_held),
    .marker_done(marker_done),
    .stop_writes(mutant_stop),
    .head_is_clear(mutant_clear),
    .head_mask(mutant_mask),
    .clear_pending(mutant_pending),
    .request_room(mutant_room),
    .read_waiting(read_waiting),
    .read_push(read_push),
    .head_after_read(mutant_after_read),
    .clear_before_read(mutant_clear_first)
  );

  // Start in reset
  initial assume (!rst_n);

  // Send requests as the register block does, one at a time and only after the queue showed room
  logic room_seen;

  initial room_seen = 1'b0;

  always @(posedge clk) begin
    room_seen <= original_room;
  end

  always @* begin
    assume (!(clear_request && mask_commit));
    assume (!(clear_request || mask_commit) || room_seen);
  end

  // Stop writes whenever the original does, and change nothing else
  // The mutant is known to stop writes in more cycles than the original.
  always @* begin
    assert (!original_stop || mutant_stop);
    assert (original_clear == mutant_clear);
    assert (original_mask == mutant_mask);
    assert (original_pending == mutant_pending);
    assert (original_room == mutant_room);
    assert (original_after_read == mutant_after_read);
    assert (original_clear_first == mutant_clear_first);
  end

endmodule
