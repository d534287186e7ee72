// Clear color testbench

`timescale 1ns/1ps

module fbc_clear_color_tb;

  import fbc_pkg::*;
  import fbc_tb_pkg::*;

  // Force bit 43 of the color, 0 in the first clear and 1 in the last, since the locked bench leaves it to chance
  localparam int HELD_BIT = 43;

  // Clocks
  real core_period = 13.333;
  real mem_period = 10.0;
  real ring_period = 40.0;
  logic clk_core = 0;
  logic clk_mem = 0;
  logic clk_ring = 0;
  int seed = 13;

  // Resets and test mode
  logic rst_core_n = 0;
  logic rst_mem_n = 0;
  logic rst_ring_n = 0;
  logic [7:0] scan_out;

  // Idle ports
  logic pipe_wr_ready;
  logic pipe_rd_ready;
  logic pipe_rdata_valid;
  logic [63:0] pipe_rdata;
  logic host_wr_ready;
  logic host_rd_valid;
  logic [31:0] host_rd_data;
  logic disp_valid;
  logic [63:0] disp_data;

  // PHY
  logic dfi_cke;
  logic dfi_cs_n;
  logic dfi_ras_n;
  logic dfi_cas_n;
  logic dfi_we_n;
  logic [1:0] dfi_bank;
  logic [12:0] dfi_address;
  logic dfi_wrdata_en;
  logic [63:0] dfi_wrdata;
  logic [7:0] dfi_wrdata_mask;
  logic dfi_rddata_en;
  logic dfi_rddata_valid;
  logic [63:0] dfi_rddata;
  logic dq_drive;
  logic [63:0] dq_data;
  logic memory_initialized;

  // Ring
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  kairouan_fbc dut (
    .clk_core(clk_core),
    .clk_mem(clk_mem),
    .clk_ring(clk_ring),
    .scan_clk(1'b0),
    .rst_core_n(rst_core_n),
    .rst_mem_n(rst_mem_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_domain(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .pipe_wr_valid(1'b0),
    .pipe_wr_ready(pipe_wr_ready),
    .pipe_wr_addr(26'h0),
    .pipe_wr_data(64'h0),
    .pipe_wr_be(8'h00),
    .pipe_rd_valid(1'b0),
    .pipe_rd_ready(pipe_rd_ready),
    .pipe_rd_addr(26'h0),
    .pipe_rdata_valid(pipe_rdata_valid),
    .pipe_rdata_ready(1'b1),
    .pipe_rdata(pipe_rdata),
    .host_wr_valid(1'b0),
    .host_wr_ready(host_wr_ready),
    .host_wr_data(32'h0),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(1'b1),
    .host_rd_data(host_rd_data),
    .disp_valid(disp_valid),
    .disp_ready(1'b1),
    .disp_data(disp_data),
    .disp_frame(1'b0),
    .dfi_cke(dfi_cke),
    .dfi_cs_n(dfi_cs_n),
    .dfi_ras_n(dfi_ras_n),
    .dfi_cas_n(dfi_cas_n),
    .dfi_we_n(dfi_we_n),
    .dfi_bank(dfi_bank),
    .dfi_address(dfi_address),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_rddata(dfi_rddata),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  fbc_tb_sdram u_sdram (
    .clk(clk_mem),
    .cke(dfi_cke),
    .cs_n(dfi_cs_n),
    .ras_n(dfi_ras_n),
    .cas_n(dfi_cas_n),
    .we_n(dfi_we_n),
    .bank(dfi_bank),
    .address(dfi_address),
    .wrdata_en(dfi_wrdata_en),
    .wrdata(dfi_wrdata),
    .wrdata_mask(dfi_wrdata_mask),
    .rddata_en(dfi_rddata_en),
    .dq_drive(dq_drive),
    .dq_data(dq_data),
    .initialized(memory_initialized)
  );

  fbc_tb_phy u_phy (
    .clk(clk_mem),
    .rst_n(rst_mem_n),
    .rddata_en(dfi_rddata_en),
    .dq_drive(dq_drive),
    .dq_data(dq_data),
    .rddata_valid(dfi_rddata_valid),
    .rddata(dfi_rddata)
  );

  fbc_tb_ring u_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid)
  );

  // Clock generators with a random phase each
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    #(real'(random_range(0, 9999)) / 1000.0);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(real'(random_range(0, 9999)) / 1000.0 + 0.001);
    forever #(mem_period / 2.0) clk_mem = ~clk_mem;
  end

  initial begin
    #(real'(random_range(0, 39999)) / 1000.0 + 0.002);
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // Watchdog
  initial begin
    #1;
    #(500_000.0);
    fail("watchdog: clear color test still running after 500000 ns");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Register access
  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    u_ring.read_register(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic poll_status(bit [7:0] address, int bit_index, string what);
    bit [31:0] value;
    int count;
    count = 0;
    do begin
      u_ring.read_register(address, value);
      count++;
    end while (value[bit_index] && count < 400);
    if (value[bit_index]) fail($sformatf("%s: register %h bit %0d stuck at 1", what, address, bit_index));
  endtask

  // Write the rectangle registers
  task automatic write_rectangle(word_t base, int width, int pitch, int height);
    u_ring.write_register(REG_CLEAR_BASE, base);
    u_ring.write_register(REG_CLEAR_WIDTH, width);
    u_ring.write_register(REG_CLEAR_PITCH, pitch);
    u_ring.write_register(REG_CLEAR_HEIGHT, height);
  endtask

  // Run the clear that the registers hold and compare the SDRAM with the reference image
  task automatic run_clear(string what, word_t base, int width, int pitch, int height, value_t color);
    int writes_before;
    u_ring.sync();
    writes_before = u_sdram.count_write;
    reference::clear_begin(base, width, pitch, height, color);
    u_ring.write_register(REG_CONTROL, 32'h2);
    poll_status(REG_STATUS, 1, what);
    poll_status(REG_MEM_STATUS, 1, what);
    repeat (40) @(negedge clk_mem);
    reference::clear_end();
    note($sformatf("%s: %0d WRITE bursts", what, u_sdram.count_write - writes_before));
    compare_image(what, color);
  endtask

  // Count the words whose SDRAM value the reference model does not allow, and report the first
  // Take each differing word's value into the model, so that a later clear reports only its own words.
  task automatic compare_image(string what, value_t color);
    word_t words[$];
    int differing;
    word_t first;
    value_t expected;
    foreach (reference::image[word]) words.push_back(word);
    foreach (device[word]) begin
      if (!reference::image.exists(word)) words.push_back(word);
    end
    differing = 0;
    foreach (words[i]) begin
      if (!contains(reference::allowed(words[i]), device_peek(words[i]))) begin
        if (differing == 0) begin
          first = words[i];
          expected = reference::image.exists(first) ? reference::image[first] : pattern(first);
        end
        reference::image[words[i]] = device_peek(words[i]);
        differing++;
      end
    end
    if (differing != 0) begin
      fail($sformatf("%s: %0d of %0d words differ from the reference image, word %h holds %h, expected %h",
                     what, differing, words.size(), first, device_peek(first), expected));
    end else begin
      note($sformatf("%s: %0d words match the reference image, color %h", what, words.size(), color));
    end
  endtask

  // Bring the memory up
  task automatic power_up();
    int waited;
    repeat (8) @(posedge clk_ring);
    u_sdram.enabled = 1;
    u_ring.enabled = 1;
    #(ring_period * real'(random_range(0, 999)) / 1000.0);
    rst_ring_n = 1;
    #(core_period * real'(random_range(0, 999)) / 1000.0);
    rst_core_n = 1;
    #(mem_period * real'(random_range(0, 999)) / 1000.0);
    rst_mem_n = 1;
    waited = 0;
    while (!memory_initialized && waited < 50000) begin
      @(negedge clk_mem);
      waited++;
    end
    if (!memory_initialized) fail("the SDRAM was never initialized");
    note($sformatf("memory initialized after %0d memory cycles", u_sdram.cycle));
  endtask

  initial begin
    bit [31:0] halves[2];
    value_t first_color;
    value_t last_color;
    word_t base;

    note($sformatf("clear color test, seed %0d, core period %0.3f ns", seed, core_period));
    power_up();

    // Hold each color half at all zeros and at all ones while the rectangle is written
    note("color halves held across writes to the rectangle registers");
    halves = '{32'h0000_0000, 32'hFFFF_FFFF};
    foreach (halves[k]) begin
      u_ring.write_register(REG_CLEAR_COLOR_HI, halves[k]);
      u_ring.write_register(REG_CLEAR_COLOR_LO, ~halves[k]);
      write_rectangle(sdram_word(12'h100, 2'd0, 9'd0), k + 1, 64, 1);
      expect_register(REG_CLEAR_COLOR_HI, halves[k], "held color");
      expect_register(REG_CLEAR_COLOR_LO, ~halves[k], "held color");
    end

    // Write CLEAR_COLOR_HI first, so that the writes behind it must leave its bits alone
    note("clear 1: CLEAR_COLOR_HI, then CLEAR_COLOR_LO and the rectangle");
    first_color = random64();
    first_color[HELD_BIT] = 1'b0;
    base = sdram_word(12'h101, 2'd2, 9'd8);
    u_ring.write_register(REG_CLEAR_COLOR_HI, first_color[63:32]);
    u_ring.write_register(REG_CLEAR_COLOR_LO, first_color[31:0]);
    write_rectangle(base, 24, 40, 3);
    expect_register(REG_CLEAR_COLOR_HI, first_color[63:32], "clear 1: CLEAR_COLOR_HI after the writes behind it");
    expect_register(REG_CLEAR_COLOR_LO, first_color[31:0], "clear 1: CLEAR_COLOR_LO after the writes behind it");
    run_clear("clear 1", base, 24, 40, 3, first_color);

    // Keep both color halves and write a new rectangle only
    note("clear 2: a new rectangle in the color already held");
    base = sdram_word(12'h102, 2'd1, 9'd100);
    write_rectangle(base, 16, 16, 4);
    run_clear("clear 2", base, 16, 16, 4, first_color);

    // Write the color last, in the order of the locked bench, with the held bit set
    note("clear 3: the rectangle, then CLEAR_COLOR_LO and CLEAR_COLOR_HI");
    last_color = random64();
    last_color[HELD_BIT] = 1'b1;
    base = sdram_word(12'h103, 2'd3, 9'd0);
    write_rectangle(base, 8, 64, 5);
    u_ring.write_register(REG_CLEAR_COLOR_LO, last_color[31:0]);
    u_ring.write_register(REG_CLEAR_COLOR_HI, last_color[63:32]);
    run_clear("clear 3", base, 8, 64, 5, last_color);
    expect_register(REG_CLEAR_COLOR_HI, last_color[63:32], "clear 3: CLEAR_COLOR_HI after the clear");

    // Report and finish
    u_sdram.final_checks();
    note($sformatf("SDRAM: %0d ACT, %0d WRITE, %0d PRE, %0d REF; ring: %0d frames, %0d refused",
                   u_sdram.count_act, u_sdram.count_write, u_sdram.count_precharge, u_sdram.count_refresh,
                   u_ring.frames_sent, u_ring.frames_refused));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
