// PHY read path model

`timescale 1ns/1ps

module fbc_tb_phy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rddata_en,
  input  logic        dq_drive,
  input  logic [63:0] dq_data,
  output logic        rddata_valid,
  output logic [63:0] rddata
);

  logic enable_seen = 0;
  logic valid_stage[2] = '{default: '0};
  logic [63:0] data_stage[2] = '{default: '0};

  initial begin
    rddata_valid = 0;
    rddata = '0;
    valid_stage = '{1'b0, 1'b0};
  end

  // Sample the enable in mid-cycle, where the controller's outputs are settled
  always @(negedge clk) begin
    enable_seen = rddata_en;
    rddata_valid <= valid_stage[1];
    rddata <= data_stage[1];
  end

  // Return the bus two cycles after dfi_rddata_en
  always @(posedge clk) begin
    valid_stage[1] = valid_stage[0];
    data_stage[1] = data_stage[0];
    valid_stage[0] = rst_n && enable_seen === 1'b1;
    data_stage[0] = dq_drive ? dq_data : 'x;
    if (!rst_n) begin
      valid_stage[1] = 0;
    end
  end

endmodule
