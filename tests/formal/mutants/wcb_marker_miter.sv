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
  input logic        marker_done
);

  logic        original_stop;
  logic        original_clear;
  logic [63:0] original_mask;
  logic        original_pending;
  logic        mutant_stop;
  logic        mutant_clear;
  logic [63:0] mutant_mask;
  logic        mutant_pending;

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
    .clear_pending(original_pending)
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
    .clear_pending(mutant_pending)
  );

  // Start in reset
  initial assume (!rst_n);

  // Stop writes whenever the original does, and change nothing else
  // The mutant is known to stop writes in more cycles than the original.
  always @* begin
    assert (!original_stop || mutant_stop);
    assert (original_clear == mutant_clear);
    assert (original_mask == mutant_mask);
    assert (original_pending == mutant_pending);
  end

endmodule
