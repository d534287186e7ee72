// Two-flop synchronizer

module fbc_sync #(
  parameter int WIDTH = 1,
  parameter bit SYNCHRONOUS_CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Sample the foreign signal
  // With SYNCHRONOUS_CLEAR set, rst_n clears both stages at the clock edge
  // instead of asynchronously. FIFO pointer copies use this, so that they
  // change only on their own clock while the other domain keeps running.
  if (SYNCHRONOUS_CLEAR) begin : g_clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end else begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end

  assign q = stage2;

endmodule
