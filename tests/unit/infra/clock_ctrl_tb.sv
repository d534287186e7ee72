// Clock controller testbench

`timescale 1ns / 1ps

module clock_ctrl_tb;

  localparam realtime CORE_PERIOD = 13.333;
  localparam realtime MEM_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 50.0;
  localparam int SESSIONS = 10;
  localparam int WINDOWS_PER_SESSION = 20;
  localparam int PREAMBLE_PULSES = 4;
  localparam int CAPTURE_CYCLES = 4;

  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_domain = 1'b0;
  logic core_clk;
  logic mem_clk;

  int seed = 1;
  int errors = 0;
  int windows = 0;
  bit checking = 1'b0;
  string break_mode = "";

  int core_edges = 0;
  int mem_edges = 0;
  int clk_core_edges = 0;
  int clk_mem_edges = 0;
  realtime core_rise [$];
  realtime mem_rise [$];

  fbc_clock_ctrl u_core (
    .func_clk(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_domain_select(!scan_domain),
    .clk_out(core_clk)
  );

  fbc_clock_ctrl u_mem (
    .func_clk(clk_mem),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_domain_select(scan_domain),
    .clk_out(mem_clk)
  );

  // Draw edge jitter of up to 20 ps
  function automatic realtime jitter();
    return (real'($urandom_range(40)) - 20.0) * 0.001;
  endfunction

  // Run the functional clocks with random phase and jitter
  initial begin
    #(real'($urandom_range(13333)) * 0.001);
    forever begin
      #(CORE_PERIOD / 2.0 + jitter());
      clk_core = !clk_core;
    end
  end

  initial begin
    #(real'($urandom_range(10000)) * 0.001);
    forever begin
      #(MEM_PERIOD / 2.0 + jitter());
      clk_mem = !clk_mem;
    end
  end

  // Count edges at both sides of each controller
  always @(posedge clk_core) clk_core_edges++;
  always @(posedge clk_mem) clk_mem_edges++;

  always @(posedge core_clk) begin
    core_edges++;
    core_rise.push_back($realtime);
  end

  always @(posedge mem_clk) begin
    mem_edges++;
    mem_rise.push_back($realtime);
  end

  // Check every phase of the controller outputs
  realtime core_last = 0.0;
  realtime mem_last = 0.0;

  always @(core_clk) begin
    if (checking && ($realtime - core_last) < 0.99 * CORE_PERIOD / 2.0) begin
      $display("ERROR %0.1f ns: core_clk phase of %0.3f ns before going %b", $realtime, $realtime - core_last, core_clk);
      errors++;
    end
    core_last = $realtime;
  end

  always @(mem_clk) begin
    if (checking && ($realtime - mem_last) < 0.99 * MEM_PERIOD / 2.0) begin
      $display("ERROR %0.1f ns: mem_clk phase of %0.3f ns before going %b", $realtime, $realtime - mem_last, mem_clk);
      errors++;
    end
    mem_last = $realtime;
  end

  // Give one tester cycle, changing controls while scan_clk is low
  task automatic tester_cycle(input bit pulse, input bit next_mode, input bit next_en, input bit next_domain);
    scan_clk = pulse;
    #(SCAN_PERIOD / 2.0 + jitter());
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 4.0 + jitter());
    scan_mode = next_mode;
    scan_en = next_en;
    scan_domain = next_domain;
    #(SCAN_PERIOD / 4.0 + jitter());
  endtask

  // Compare edge counts in functional mode
  task automatic check_functional(input int cycles);
    int core_start;
    int mem_start;
    int clk_core_start;
    int clk_mem_start;
    core_start = core_edges;
    mem_start = mem_edges;
    clk_core_start = clk_core_edges;
    clk_mem_start = clk_mem_edges;
    repeat (cycles) tester_cycle(1'b1, 1'b0, 1'b0, scan_domain);
    if (core_edges - core_start != clk_core_edges - clk_core_start) begin
      $display("ERROR %0.1f ns: functional mode gave %0d core_clk edges for %0d clk_core edges", $realtime, core_edges - core_start, clk_core_edges - clk_core_start);
      errors++;
    end
    if (mem_edges - mem_start != clk_mem_edges - clk_mem_start) begin
      $display("ERROR %0.1f ns: functional mode gave %0d mem_clk edges for %0d clk_mem edges", $realtime, mem_edges - mem_start, clk_mem_edges - clk_mem_start);
      errors++;
    end
  endtask

  // Shift and compare pulse counts
  task automatic shift(input int pulses, input bit next_en, input bit next_domain);
    int core_start;
    int mem_start;
    core_start = core_edges;
    mem_start = mem_edges;
    repeat (pulses - 1) tester_cycle(1'b1, 1'b1, 1'b1, scan_domain);
    tester_cycle(1'b1, 1'b1, next_en, next_domain);
    if (core_edges - core_start != pulses || mem_edges - mem_start != pulses) begin
      $display("ERROR %0.1f ns: %0d shift pulses gave %0d core_clk and %0d mem_clk edges", $realtime, pulses, core_edges - core_start, mem_edges - mem_start);
      errors++;
    end
  endtask

  // Check the pulses of one capture window
  task automatic check_window(input string name, input bit selected, input realtime period, input realtime rise [$]);
    if (!selected && rise.size() != 0) begin
      $display("ERROR %0.1f ns: window %0d gave %0d %s pulses in the stopped domain", $realtime, windows, rise.size(), name);
      errors++;
    end
    if (selected && rise.size() != 2) begin
      $display("ERROR %0.1f ns: window %0d gave %0d %s pulses, expected 2", $realtime, windows, rise.size(), name);
      errors++;
    end
    if (selected && rise.size() == 2) begin
      if ((rise[1] - rise[0]) > 1.01 * period || (rise[1] - rise[0]) < 0.99 * period) begin
        $display("ERROR %0.1f ns: window %0d %s pulses %0.3f ns apart", $realtime, windows, name, rise[1] - rise[0]);
        errors++;
      end
    end
  endtask

  // Run one capture window
  task automatic capture_window();
    bit ring_pulse;
    bit domain;
    ring_pulse = $urandom_range(1) == 1;
    domain = scan_domain;
    core_rise.delete();
    mem_rise.delete();
    for (int i = 0; i < CAPTURE_CYCLES - 1; i++) begin
      tester_cycle(ring_pulse && i == CAPTURE_CYCLES - 2, 1'b1, 1'b0, scan_domain);
    end
    tester_cycle(1'b0, 1'b1, 1'b1, scan_domain);
    windows++;
    check_window("core_clk", !domain, CORE_PERIOD, core_rise);
    check_window("mem_clk", domain, MEM_PERIOD, mem_rise);
  endtask

  // Run sessions of shift and capture
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end
    void'($value$plusargs("break=%s", break_mode));
    $display("clock controller: seed %0d, %0d sessions of %0d capture windows", seed, SESSIONS, WINDOWS_PER_SESSION);

    // Bypass the scan side's synchronizer on +break=interlock. The scan gate
    // then opens while functional pulses still pass, and the run must fail.
    if (break_mode == "interlock") begin
      $display("clock controller: scan side synchronizer bypassed");
      force u_core.func_stopped_seen = scan_mode;
      force u_mem.func_stopped_seen = scan_mode;
    end

    // Expect both clocks within a few cycles of power-up
    #(8.0 * CORE_PERIOD);
    checking = 1'b1;
    check_functional(4);

    for (int session = 0; session < SESSIONS; session++) begin
      check_functional(4);

      // Enter shift mode
      tester_cycle(1'b0, 1'b1, 1'b1, $urandom_range(1));
      repeat (PREAMBLE_PULSES) tester_cycle(1'b1, 1'b1, 1'b1, scan_domain);
      shift($urandom_range(8, 3), 1'b1, scan_domain);

      // Capture and shift
      for (int w = 0; w < WINDOWS_PER_SESSION; w++) begin
        shift($urandom_range(6, 1), 1'b1, $urandom_range(1));
        shift($urandom_range(6, 1), 1'b0, scan_domain);
        capture_window();
      end

      // Return to functional mode
      shift($urandom_range(6, 1), 1'b1, scan_domain);
      tester_cycle(1'b1, 1'b0, 1'b0, scan_domain);
      #(8.0 * CORE_PERIOD);
      $display("clock controller: session %0d done, %0d windows, %0d errors", session + 1, windows, errors);
    end
    check_functional(4);

    if (errors == 0 && windows == SESSIONS * WINDOWS_PER_SESSION) begin
      $display("CLOCK CONTROLLER PASS: %0d capture windows, every mode change clean", windows);
      $finish;
    end else begin
      $fatal(1, "CLOCK CONTROLLER FAIL: %0d errors in %0d capture windows", errors, windows);
    end
  end

  // Stop a hung run
  initial begin
    #1ms;
    $fatal(1, "CLOCK CONTROLLER FAIL: watchdog expired");
  end

endmodule
