// SRAM wrapper, 512 x 32

module fbc_sram_32x512 (
  input  logic clk,
  input  logic test_enable,
  input  logic p0_enable,
  input  logic p0_write,
  input  logic [3:0] p0_wmask,
  input  logic [8:0] p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic p1_enable,
  input  logic [8:0] p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic p0_read_pending;
  logic p1_read_pending;
  logic p0_clk;
  logic p1_clk;
  logic p0_capture_clk;
  logic p1_capture_clk;

  // Gate each port's clock by its select
  // A deselected edge neither reads nor writes, so the port loses nothing by missing it.
  fbc_clock_gate u_p0_gate (
    .clk(clk),
    .enable(p0_enable),
    .test_enable(test_enable),
    .gated_clk(p0_clk)
  );

  fbc_clock_gate u_p1_gate (
    .clk(clk),
    .enable(p1_enable),
    .test_enable(test_enable),
    .gated_clk(p1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(p0_clk),
    .csb0(!p0_enable),
    .web0(!p0_write),
    .wmask0(p0_wmask),
    .addr0(p0_addr),
    .din0(p0_wdata),
    .dout0(macro_dout0),
    .clk1(p1_clk),
    .csb1(!p1_enable),
    .addr1(p1_addr),
    .dout1(macro_dout1)
  );

  // Mark reads in flight
  always_ff @(posedge clk) begin
    p0_read_pending <= p0_enable && !p0_write;
    p1_read_pending <= p1_enable;
  end

  // Capture read data
  // The macro output turns unknown just after every selected edge, so each
  // register is clocked only in the cycle its read completes and holds otherwise.
  fbc_clock_gate u_p0_capture_gate (
    .clk(clk),
    .enable(p0_read_pending),
    .test_enable(test_enable),
    .gated_clk(p0_capture_clk)
  );

  always_ff @(posedge p0_capture_clk) begin
    p0_rdata <= macro_dout0;
  end

  fbc_clock_gate u_p1_capture_gate (
    .clk(clk),
    .enable(p1_read_pending),
    .test_enable(test_enable),
    .gated_clk(p1_capture_clk)
  );

  always_ff @(posedge p1_capture_clk) begin
    p1_rdata <= macro_dout1;
  end

endmodule
