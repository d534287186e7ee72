// Read buffer drain stage

module fbc_rbuf_drain #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             stop,
  input  logic             issue,
  input  logic [WIDTH-1:0] sram_data,
  output logic             can_issue,
  output logic             idle,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int HOLD = 4;

  logic [1:0] read_stage;
  // Words on gated clocks of their own
  // A packed array, not a memory, because the mutant prover leaves a memory with a clock per word unmapped.
  /* verilator lint_off MULTIDRIVEN */
  logic [HOLD-1:0][WIDTH-1:0] hold_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0] hold_head;
  logic [1:0] hold_tail;
  logic [2:0] hold_count;
  logic hold_filled;
  logic [WIDTH-1:0] head_data;
  logic arrive;
  logic load_out;
  logic [2:0] committed;

  // Count reads in flight
  // A read presented in cycle t is in read_stage[0] during t+1 and in
  // read_stage[1] during t+2, when the wrapper's register holds its data.
  assign arrive = read_stage[1];

  // Issue credit
  // Pops of the current cycle are not counted, so that the port's ready
  // never reaches the SRAM pins. Four entries still give one word a cycle.
  assign committed = hold_count + {2'b0, read_stage[0]} + {2'b0, read_stage[1]};
  assign can_issue = committed < 3'(HOLD);

  assign load_out = hold_filled && (!out_valid || out_ready);
  assign idle = !out_valid && (hold_count == 3'd0) && (read_stage == 2'b00);

  // Track reads and the hold queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 2'b00;
      hold_head <= 2'd0;
      hold_tail <= 2'd0;
      hold_count <= 3'd0;
      hold_filled <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      read_stage <= 2'b00;
      hold_head <= 2'd0;
      hold_tail <= 2'd0;
      hold_count <= 3'd0;
      hold_filled <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[0], issue};
      if (arrive) begin
        hold_tail <= hold_tail + 2'd1;
      end
      if (load_out) begin
        hold_head <= hold_head + 2'd1;
      end
      hold_count <= hold_count + {2'b0, arrive} - {2'b0, load_out};
      hold_filled <= arrive || (hold_count > {2'b0, load_out});
      if (stop) begin
        out_valid <= 1'b0;
      end else if (load_out) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Capture read data
  // Each hold word's gate opens only for an arrival at its index.
  for (genvar i = 0; i < HOLD; i++) begin : g_hold
    logic load;
    logic hold_clk;

    assign load = arrive && (hold_tail == 2'(i));

    fbc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data[i] <= sram_data;
    end
  end

  // Load the port register
  // The port's ready only selects between the old word and the head word.
  assign head_data = hold_data[hold_head];

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= head_data;
    end
  end

endmodule
