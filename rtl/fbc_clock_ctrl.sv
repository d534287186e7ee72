// Fast domain clock controller

module fbc_clock_ctrl #(
  parameter int SETTLE_CYCLES = 2
) (
  input  logic func_clk,
  input  logic scan_clk,
  // scan_mode clears the scan side and is sampled by the functional side
  // verilator lint_off SYNCASYNCNET
  input  logic scan_mode,
  // verilator lint_on SYNCASYNCNET
  input  logic scan_en,
  input  logic scan_domain_select,
  output logic clk_out
);

  localparam int LAST_STEP = SETTLE_CYCLES + 2;
  localparam int STEP_BITS = $clog2(LAST_STEP + 1);

  logic test_seen;
  logic shift_seen;
  logic shift_seen_last;
  logic selected_seen;
  logic capture_start;
  logic capture_window;
  logic [STEP_BITS-1:0] capture_step;
  logic func_running_next;
  logic func_enable;
  logic func_stopped;
  logic func_gated_clk;

  logic func_stopped_seen;
  logic scan_enable;
  logic scan_gated_clk;

  // Bring test controls into the functional domain
  // These flops have no reset. Each one settles from the mode inputs within
  // four cycles, so the domain clock runs while the domain reset is held.
  fbc_sync u_mode_sync (
    .clk(func_clk),
    .rst_n(1'b1),
    .d(scan_mode),
    .q(test_seen)
  );

  fbc_sync u_shift_sync (
    .clk(func_clk),
    .rst_n(1'b1),
    .d(scan_en),
    .q(shift_seen)
  );

  fbc_sync u_select_sync (
    .clk(func_clk),
    .rst_n(1'b1),
    .d(scan_domain_select),
    .q(selected_seen)
  );

  // Count the capture sequence
  // The launch waits SETTLE_CYCLES after the synchronized fall of scan_en,
  // so that scan enable has settled at every flop before the first pulse.
  assign capture_start = test_seen && selected_seen && shift_seen_last && !shift_seen;

  always_ff @(posedge func_clk) begin
    shift_seen_last <= shift_seen;
    if (!test_seen || shift_seen) begin
      capture_step <= '0;
    end else if (capture_start) begin
      capture_step <= STEP_BITS'(1);
    end else if (capture_step != '0 && capture_step != STEP_BITS'(LAST_STEP)) begin
      capture_step <= capture_step + 1'b1;
    end
  end

  // Open the functional gate
  // The gate opens in functional mode and for exactly two cycles of a capture
  // window. It waits for scan_mode or scan_en to be seen low, which closed
  // the scan gate at once.
  assign func_running_next = !test_seen;
  assign capture_window = test_seen && !shift_seen
                       && (capture_step == STEP_BITS'(SETTLE_CYCLES)
                        || capture_step == STEP_BITS'(SETTLE_CYCLES + 1));

  always_ff @(posedge func_clk) begin
    func_enable <= func_running_next || capture_window;
    func_stopped <= !func_running_next;
  end

  fbc_clock_gate u_func_gate (
    .clk(func_clk),
    .enable(func_enable),
    .test_enable(1'b0),
    .gated_clk(func_gated_clk)
  );

  // Arm the scan gate
  // The scan side is held clear while scan_mode is low. The raw scan_mode and
  // scan_en may enter the gate enable because the tester holds scan_clk low
  // whenever they change, and the gate's latch is then transparent.
  fbc_sync u_func_stopped_sync (
    .clk(scan_clk),
    .rst_n(scan_mode),
    .d(func_stopped),
    .q(func_stopped_seen)
  );

  assign scan_enable = func_stopped_seen && scan_mode && scan_en;

  fbc_clock_gate u_scan_gate (
    .clk(scan_clk),
    .enable(scan_enable),
    .test_enable(1'b0),
    .gated_clk(scan_gated_clk)
  );

  // Merge the two gated clocks
  fbc_clock_or u_merge (
    .clk_a(func_gated_clk),
    .clk_b(scan_gated_clk),
    .clk_out(clk_out)
  );

endmodule
