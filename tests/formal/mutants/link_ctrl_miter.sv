// Link controller against its mutant

module link_ctrl_miter (
  input logic scan_mode,
  input logic master_clk,
  input logic master_rst_async_n,
  input logic master_rst_n,
  input logic slave_clk,
  input logic slave_rst_async_n,
  input logic slave_rst_n
);

  logic [3:0] original;
  logic [3:0] mutant;

  fbc_link_ctrl_original u_original (
    .scan_mode(scan_mode),
    .master_clk(master_clk),
    .master_rst_async_n(master_rst_async_n),
    .master_rst_n(master_rst_n),
    .master_run(original[0]),
    .master_clear(original[1]),
    .slave_clk(slave_clk),
    .slave_rst_async_n(slave_rst_async_n),
    .slave_rst_n(slave_rst_n),
    .slave_run(original[2]),
    .slave_clear(original[3])
  );

  fbc_link_ctrl_mutant u_mutant (
    .scan_mode(scan_mode),
    .master_clk(master_clk),
    .master_rst_async_n(master_rst_async_n),
    .master_rst_n(master_rst_n),
    .master_run(mutant[0]),
    .master_clear(mutant[1]),
    .slave_clk(slave_clk),
    .slave_rst_async_n(slave_rst_async_n),
    .slave_rst_n(slave_rst_n),
    .slave_run(mutant[2]),
    .slave_clear(mutant[3])
  );

  // Start with both domains in reset, in functional mode
  initial assume (!master_rst_async_n && !slave_rst_async_n && !master_rst_n && !slave_rst_n);

  always @* begin
    assume (!scan_mode);
  end

  // Compare the ports
  always @* begin
    assert (original == mutant);
  end

endmodule
