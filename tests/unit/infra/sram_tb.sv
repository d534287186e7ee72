// SRAM wrapper testbench

`timescale 1ns / 1ps

module sram_tb;

  localparam realtime PERIOD = 13.333;
  localparam int CYCLES = 4000;
  localparam int UNITS = 3;
  localparam int DATA [UNITS] = '{32, 32, 8};
  localparam int WORDS [UNITS] = '{256, 512, 1024};

  int seed = 1;
  int errors = 0;
  int reads = 0;
  logic clk = 1'b0;

  logic        p0_enable [UNITS];
  logic        p0_write [UNITS];
  logic [3:0]  p0_wmask [UNITS];
  logic [9:0]  p0_addr [UNITS];
  logic [31:0] p0_wdata [UNITS];
  logic [31:0] p0_rdata [UNITS];
  logic        p1_enable [UNITS];
  logic [9:0]  p1_addr [UNITS];
  logic [31:0] p1_rdata [UNITS];

  initial forever #(PERIOD / 2.0) clk = !clk;

  fbc_sram_32x256 u_small (
    .clk(clk),
    .test_enable(1'b0),
    .p0_enable(p0_enable[0]),
    .p0_write(p0_write[0]),
    .p0_wmask(p0_wmask[0]),
    .p0_addr(p0_addr[0][7:0]),
    .p0_wdata(p0_wdata[0]),
    .p0_rdata(p0_rdata[0]),
    .p1_enable(p1_enable[0]),
    .p1_addr(p1_addr[0][7:0]),
    .p1_rdata(p1_rdata[0])
  );

  fbc_sram_32x512 u_large (
    .clk(clk),
    .test_enable(1'b0),
    .p0_enable(p0_enable[1]),
    .p0_write(p0_write[1]),
    .p0_wmask(p0_wmask[1]),
    .p0_addr(p0_addr[1][8:0]),
    .p0_wdata(p0_wdata[1]),
    .p0_rdata(p0_rdata[1]),
    .p1_enable(p1_enable[1]),
    .p1_addr(p1_addr[1][8:0]),
    .p1_rdata(p1_rdata[1])
  );

  fbc_sram_8x1024 u_mask (
    .clk(clk),
    .test_enable(1'b0),
    .p0_enable(p0_enable[2]),
    .p0_write(p0_write[2]),
    .p0_wmask(p0_wmask[2][0:0]),
    .p0_addr(p0_addr[2]),
    .p0_wdata(p0_wdata[2][7:0]),
    .p0_rdata(p0_rdata[2][7:0]),
    .p1_enable(p1_enable[2]),
    .p1_addr(p1_addr[2]),
    .p1_rdata(p1_rdata[2][7:0])
  );

  assign p0_rdata[2][31:8] = '0;
  assign p1_rdata[2][31:8] = '0;

  // Keep a reference image and the expected read data
  logic [31:0] image [UNITS][1024];
  logic [31:0] expect0 [UNITS][3];
  logic [31:0] expect1 [UNITS][3];
  bit          valid0 [UNITS][3];
  bit          valid1 [UNITS][3];

  // Drive random accesses on a small address range, so reads hit writes
  // in the next cycle and later. A port 1 read of the address port 0 writes
  // in the same cycle is never made.
  task automatic drive(input int u);
    logic [9:0] limit;
    limit = 10'(WORDS[u] - 1);
    p0_enable[u] = $urandom_range(3) != 0;
    p0_write[u] = $urandom_range(1);
    p0_wmask[u] = (DATA[u] == 8) ? 4'b0001 : 4'($urandom_range(15));
    p0_addr[u] = 10'($urandom_range(7)) | ($urandom_range(1) ? limit & 10'h3F8 : 10'h0);
    p0_wdata[u] = $urandom & ((DATA[u] == 8) ? 32'hFF : 32'hFFFF_FFFF);
    p1_enable[u] = $urandom_range(1);
    p1_addr[u] = 10'($urandom_range(7)) | ($urandom_range(1) ? limit & 10'h3F8 : 10'h0);
    if (p0_enable[u] && p0_write[u] && p1_addr[u] == p0_addr[u]) begin
      p1_enable[u] = 1'b0;
    end
  endtask

  // Merge a masked write into the image
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) begin
        result[8*b +: 8] = data[8*b +: 8];
      end
    end
    return result;
  endfunction

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end
    $display("sram: seed %0d, %0d cycles on each wrapper", seed, CYCLES);
    for (int u = 0; u < UNITS; u++) begin
      for (int a = 0; a < 1024; a++) begin
        image[u][a] = 'x;
      end
      for (int k = 0; k < 3; k++) begin
        valid0[u][k] = 1'b0;
        valid1[u][k] = 1'b0;
      end
      p0_enable[u] = 1'b0;
      p1_enable[u] = 1'b0;
    end

    // Fill every word first
    for (int a = 0; a < 1024; a++) begin
      @(posedge clk);
      #1.0;
      for (int u = 0; u < UNITS; u++) begin
        p0_enable[u] = a < WORDS[u];
        p0_write[u] = 1'b1;
        p0_wmask[u] = 4'hF;
        p0_addr[u] = 10'(a);
        p0_wdata[u] = $urandom & ((DATA[u] == 8) ? 32'hFF : 32'hFFFF_FFFF);
        p1_enable[u] = 1'b0;
        if (a < WORDS[u]) begin
          image[u][a] = p0_wdata[u];
        end
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);

      // Check data due in this cycle, then shift the expectations
      for (int u = 0; u < UNITS; u++) begin
        if (valid0[u][2] && p0_rdata[u] !== expect0[u][2]) begin
          $display("ERROR %0.1f ns: unit %0d port 0 read %h, expected %h", $realtime, u, p0_rdata[u], expect0[u][2]);
          errors++;
        end
        if (valid1[u][2] && p1_rdata[u] !== expect1[u][2]) begin
          $display("ERROR %0.1f ns: unit %0d port 1 read %h, expected %h", $realtime, u, p1_rdata[u], expect1[u][2]);
          errors++;
        end
      end
      #1.0;
      for (int u = 0; u < UNITS; u++) begin
        for (int k = 2; k > 0; k--) begin
          expect0[u][k] = valid0[u][k-1] ? expect0[u][k-1] : expect0[u][k];
          expect1[u][k] = valid1[u][k-1] ? expect1[u][k-1] : expect1[u][k];
          valid0[u][k] = valid0[u][k-1] || valid0[u][k];
          valid1[u][k] = valid1[u][k-1] || valid1[u][k];
        end
        drive(u);
        valid0[u][0] = p0_enable[u] && !p0_write[u];
        valid1[u][0] = p1_enable[u];
        expect0[u][0] = image[u][p0_addr[u]];
        expect1[u][0] = image[u][p1_addr[u]];
        reads += valid0[u][0] + valid1[u][0];
        if (p0_enable[u] && p0_write[u]) begin
          image[u][p0_addr[u]] = merge(image[u][p0_addr[u]], p0_wdata[u], p0_wmask[u]);
        end
      end
      if (cycle % 1000 == 999) begin
        $display("sram: %0d cycles, %0d reads, %0d errors", cycle + 1, reads, errors);
      end
    end

    if (errors == 0) begin
      $display("SRAM PASS: %0d reads checked", reads);
      $finish;
    end else begin
      $fatal(1, "SRAM FAIL: %0d errors", errors);
    end
  end

endmodule
