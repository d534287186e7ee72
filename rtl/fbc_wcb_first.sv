// Lowest set bit

module fbc_wcb_first #(
  parameter int WIDTH = 48,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0] request,
  output logic any,
  output logic [WIDTH-1:0] first,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS+1];

  // Build the prefix OR in log depth
  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_join
        assign prefix[level+1][i] = prefix[level][i] | prefix[level][i-(1<<level)];
      end else begin : g_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  assign any = prefix[LEVELS][WIDTH-1];
  assign first = request & ~{prefix[LEVELS][WIDTH-2:0], 1'b0};

  // Encode the one-hot result
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (first[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
  end

endmodule
