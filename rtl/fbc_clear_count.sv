// Queued clear count

module fbc_clear_count
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        link_run,
  input  logic                        link_clear,
  input  logic                        pq_push,
  input  logic                        pq_full,
  input  logic [PQ_WIDTH-1:0]         pq_data,
  input  logic [CLEAR_COUNT_BITS-1:0] clears_done_gray,
  output logic                        clears_outstanding
);

  logic                        clear_pushed;
  logic [CLEAR_COUNT_BITS-1:0] clears_queued;
  logic [CLEAR_COUNT_BITS-1:0] clears_queued_gray;
  logic [CLEAR_COUNT_BITS-1:0] clears_done_seen;

  // Count the clear markers that enter the pipeline queue
  // The count is cleared with the FIFO pointers, so it starts each round equal to the memory side's.
  assign clear_pushed = pq_push && !pq_full && (pq_data[PQ_WIDTH-1 -: 2] == PQ_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clears_queued <= '0;
    end else if (link_clear) begin
      clears_queued <= '0;
    end else begin
      clears_queued <= clears_queued + CLEAR_COUNT_BITS'(clear_pushed);
    end
  end

  // Bring the count of finished clears into the core, held at 0 outside RUN
  fbc_sync #(
    .WIDTH(CLEAR_COUNT_BITS),
    .SYNCHRONOUS_CLEAR(1'b1)
  ) u_clear_done_sync (
    .clk(clk),
    .rst_n(link_run),
    .d(clears_done_gray),
    .q(clears_done_seen)
  );

  // Compare the counts in Gray code
  // Outside RUN the memory side discards every queued clear, so none is reported.
  assign clears_queued_gray = clears_queued ^ (clears_queued >> 1);
  assign clears_outstanding = link_run && (clears_queued_gray != clears_done_seen);

endmodule
