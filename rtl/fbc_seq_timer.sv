// Command spacing timer

module fbc_seq_timer #(
  parameter int WIDTH = 5,
  parameter bit EXTEND = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  output logic             ready
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_down;
  logic [WIDTH-1:0] value_less;
  logic [WIDTH-1:0] count_load;
  logic [WIDTH-1:0] count_next;
  logic count_low;
  logic value_low;

  // Count down and saturate at zero
  assign count_down = (count == '0) ? '0 : count - 1'b1;
  assign value_less = (value == '0) ? '0 : value - 1'b1;

  // Keep the longer wait, so a later command never shortens an earlier limit
  if (EXTEND) begin : g_extend
    assign count_load = (value_less > count_down) ? value_less : count_down;
  end else begin : g_replace
    assign count_load = value_less;
  end

  assign count_next = load ? count_load : count_down;

  // Register the flag
  // A load of value v in cycle t makes ready high from cycle t + v on. The
  // flag is found from the register and the value alone, so that the late
  // load signal only selects it.
  assign count_low = (count <= WIDTH'(1));
  assign value_low = (value <= WIDTH'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b1;
    end else begin
      count <= count_next;
      ready <= load ? (value_low && (count_low || !EXTEND)) : count_low;
    end
  end

endmodule
