// Synchronizer model with random resolution

`timescale 1ns / 1ps

module fbc_sync #(
  parameter int WIDTH = 1,
  parameter bit SYNCHRONOUS_CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Bits that changed this close to the sampling edge resolve at random
  localparam realtime WINDOW = 2.0;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] d_last;
  realtime changed_at [WIDTH];

  // Note when each bit last changed
  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = 0.0;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_last[i]) begin
        changed_at[i] = $realtime;
      end
    end
    d_last = d;
  end

  // Keep the old value of a late bit half of the time
  function automatic logic [WIDTH-1:0] resolve();
    logic [WIDTH-1:0] result;
    for (int i = 0; i < WIDTH; i++) begin
      if ($realtime - changed_at[i] < WINDOW && $urandom_range(1) == 1) begin
        result[i] = stage1[i];
      end else begin
        result[i] = d[i];
      end
    end
    return result;
  endfunction

  if (SYNCHRONOUS_CLEAR) begin : g_clear
    always @(posedge clk) begin
      if (!rst_n) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= resolve();
        stage2 <= stage1;
      end
    end
  end else begin : g_reset
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= resolve();
        stage2 <= stage1;
      end
    end
  end

  assign q = stage2;

endmodule
