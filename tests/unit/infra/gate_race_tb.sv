// Clock gate timing bench

`timescale 1ns / 1ps

module gate_race_tb;

  localparam realtime PERIOD = 10.0;
  localparam int CYCLES = 400;
  localparam int WIDTH = 8;
  localparam int TREE_LEVELS = 4;

  int errors = 0;
  int loads = 0;
  int gate_delay_ps = 0;
  realtime gate_delay = 0.0;
  logic clk = 1'b0;
  logic test_enable = 1'b0;

  initial forever #(PERIOD / 2.0) clk = !clk;

  // Launch data and an enable from free registers
  // Both change at the clock edge itself, as the design's do.
  logic [WIDTH-1:0] pattern = '0;
  logic enable = 1'b0;

  always_ff @(posedge clk) begin
    pattern <= WIDTH'($urandom);
    enable <= ($urandom_range(99) < 40);
  end

  // Hold a word through the wrapper's gate
  // A positive gate_delay_ps delays the gated clock past the free edge, which the bench must catch.
  logic gated_clk;
  logic late_clk = 1'b0;
  logic [WIDTH-1:0] gated_word;
  logic [WIDTH-1:0] held_word;

  fbc_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(gated_clk) begin
    if (gate_delay > 0.0) begin
      late_clk <= #(gate_delay) gated_clk;
    end else begin
      late_clk = gated_clk;
    end
  end

  always_ff @(posedge late_clk) begin
    gated_word <= pattern;
  end

  always_ff @(posedge clk) begin
    if (enable || test_enable) begin
      held_word <= pattern;
    end
  end

  // Hold a word in kit flops behind a gate cell and a buffer tree
  // The kit's flops change their outputs in the same step as the clock edge, so this is the netlist's case.
  wire [WIDTH-1:0] stage_q;
  wire [WIDTH-1:0] cell_word;
  wire [WIDTH-1:0] cell_held;
  wire [WIDTH-1:0] cell_next;
  wire stage_enable;
  wire [TREE_LEVELS:0] tree;

  sky130_fd_sc_hd__dfxtp_1 u_enable_flop (
    .CLK(clk),
    .D(enable),
    .Q(stage_enable)
  );

  sky130_fd_sc_hd__sdlclkp_4 u_cell_gate (
    .CLK(clk),
    .GATE(stage_enable),
    .SCE(test_enable),
    .GCLK(tree[0])
  );

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_tree
    sky130_fd_sc_hd__clkbuf_4 u_buffer (
      .A(tree[level]),
      .X(tree[level + 1])
    );
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sky130_fd_sc_hd__dfxtp_1 u_stage (
      .CLK(clk),
      .D(pattern[i]),
      .Q(stage_q[i])
    );

    sky130_fd_sc_hd__dfxtp_1 u_gated (
      .CLK(tree[TREE_LEVELS]),
      .D(stage_q[i]),
      .Q(cell_word[i])
    );

    sky130_fd_sc_hd__mux2_1 u_hold (
      .A0(cell_held[i]),
      .A1(stage_q[i]),
      .S(stage_enable || test_enable),
      .X(cell_next[i])
    );

    sky130_fd_sc_hd__dfxtp_1 u_held (
      .CLK(clk),
      .D(cell_next[i]),
      .Q(cell_held[i])
    );
  end

  // Compare each gated word with its free twin in the middle of the cycle
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle > 3) begin
      if (gated_word !== held_word) begin
        errors++;
        if (errors <= 5) begin
          $display("gate race: cycle %0d, wrapper word %h, free twin %h", cycle, gated_word, held_word);
        end
      end
      if (cell_word !== cell_held) begin
        errors++;
        if (errors <= 5) begin
          $display("gate race: cycle %0d, kit cell word %h, free twin %h", cycle, cell_word, cell_held);
        end
      end
      if (enable) begin
        loads++;
      end
    end
  end

  // Run with the gate closed by its enable, then open for shift
  initial begin
    if ($value$plusargs("gate_delay_ps=%d", gate_delay_ps)) begin
      gate_delay = gate_delay_ps * 0.001;
    end
    $display("gate race: gated clock %0.3f ns late, %0d buffer levels behind the kit cell", gate_delay, TREE_LEVELS);
    repeat (CYCLES / 2) @(posedge clk);
    #(PERIOD / 4.0);
    test_enable = 1'b1;
    $display("gate race: test enable raised after %0d cycles", CYCLES / 2);
    repeat (CYCLES / 2) @(posedge clk);
    #(PERIOD / 4.0);
    if (errors == 0) begin
      $display("GATE RACE PASS: %0d cycles, %0d gated loads, every gated word equal to its free twin", cycle, loads);
    end else begin
      $display("GATE RACE FAIL: %0d differences in %0d cycles", errors, cycle);
      $error("gated words differ from their free twins");
    end
    $finish;
  end

endmodule
