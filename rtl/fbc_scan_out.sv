// Scan output gate wrapper

module fbc_scan_out #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] chain_end,
  input  logic             scan_mode,
  output logic [WIDTH-1:0] scan_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sky130_fd_sc_hd__and2_2 u_cell (
      .A(chain_end[i]),
      .B(scan_mode),
      .X(scan_out[i])
    );
  end

endmodule
