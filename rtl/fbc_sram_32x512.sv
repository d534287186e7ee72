// SRAM wrapper, 512 x 32

module fbc_sram_32x512 (
  input  logic clk,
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

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(!p0_enable),
    .web0(!p0_write),
    .wmask0(p0_wmask),
    .addr0(p0_addr),
    .din0(p0_wdata),
    .dout0(macro_dout0),
    .clk1(clk),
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
  // The macro output turns unknown just after every rising edge, so each
  // register loads only in the cycle its read completes and holds otherwise.
  always_ff @(posedge clk) begin
    if (p0_read_pending) begin
      p0_rdata <= macro_dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_read_pending) begin
      p1_rdata <= macro_dout1;
    end
  end

endmodule
