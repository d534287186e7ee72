// Four-state reset bench

`timescale 1ns / 1ps

module xprop_tb;

  import xprop_pkg::*;

  localparam realtime CORE_PERIOD = 13.333;
  localparam realtime MEM_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam int POWER_UP_RING_CYCLES = 25;
  localparam int ALONE_CYCLES = 8;
  localparam int QUIET_MEM_CYCLES = 64;
  localparam int SETTLE_RING_CYCLES = 8;
  localparam int TIMEOUT_MEM_CYCLES = 20000;
  localparam int REPORT_LIMIT = 20;
  localparam int CONTROLS = 17;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #(CORE_PERIOD * 0.31);
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  initial begin
    #(MEM_PERIOD * 0.57);
    forever #(MEM_PERIOD / 2.0) clk_mem = !clk_mem;
  end

  initial begin
    #(RING_PERIOD * 0.13);
    forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
  end

  // Resets and test controls
  logic rst_core_n;
  logic rst_mem_n;
  logic rst_ring_n;
  logic scan_mode;
  logic scan_en;
  logic scan_domain;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Client and PHY ports
  logic pipe_wr_valid;
  logic pipe_wr_ready;
  logic [25:0] pipe_wr_addr;
  logic [63:0] pipe_wr_data;
  logic [7:0] pipe_wr_be;
  logic pipe_rd_valid;
  logic pipe_rd_ready;
  logic [25:0] pipe_rd_addr;
  logic pipe_rdata_valid;
  logic pipe_rdata_ready;
  logic [63:0] pipe_rdata;
  logic host_wr_valid;
  logic host_wr_ready;
  logic [31:0] host_wr_data;
  logic host_rd_valid;
  logic host_rd_ready;
  logic [31:0] host_rd_data;
  logic disp_valid;
  logic disp_ready;
  logic [63:0] disp_data;
  logic disp_frame;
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
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  kairouan_fbc u_dut (
    .clk_core(clk_core),
    .clk_mem(clk_mem),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_mem_n(rst_mem_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_domain(scan_domain),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pipe_wr_valid(pipe_wr_valid),
    .pipe_wr_ready(pipe_wr_ready),
    .pipe_wr_addr(pipe_wr_addr),
    .pipe_wr_data(pipe_wr_data),
    .pipe_wr_be(pipe_wr_be),
    .pipe_rd_valid(pipe_rd_valid),
    .pipe_rd_ready(pipe_rd_ready),
    .pipe_rd_addr(pipe_rd_addr),
    .pipe_rdata_valid(pipe_rdata_valid),
    .pipe_rdata_ready(pipe_rdata_ready),
    .pipe_rdata(pipe_rdata),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_data(host_wr_data),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_frame(disp_frame),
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

  // Control outputs under check
  logic [CONTROLS-1:0] control_unknown;
  string control_names [CONTROLS] = '{
    "pipe_wr_ready", "pipe_rd_ready", "pipe_rdata_valid", "host_wr_ready", "host_rd_valid", "disp_valid",
    "dfi_cke", "dfi_cs_n", "dfi_ras_n", "dfi_cas_n", "dfi_we_n", "dfi_wrdata_en", "dfi_rddata_en",
    "dfi_bank", "dfi_address", "ring_out_valid", "scan_out"
  };

  assign control_unknown = {
    $isunknown(pipe_wr_ready), $isunknown(pipe_rd_ready), $isunknown(pipe_rdata_valid),
    $isunknown(host_wr_ready), $isunknown(host_rd_valid), $isunknown(disp_valid),
    $isunknown(dfi_cke), $isunknown(dfi_cs_n), $isunknown(dfi_ras_n), $isunknown(dfi_cas_n),
    $isunknown(dfi_we_n), $isunknown(dfi_wrdata_en), $isunknown(dfi_rddata_en),
    $isunknown(dfi_bank), $isunknown(dfi_address), $isunknown(ring_out_valid), $isunknown(scan_out)
  };

  // Internal link and memory state, read only to pace the sequence
  logic links_running;
  logic memory_initialized;
  logic port_open;

`ifdef NETLIST
  // Pace a netlist by its ports
  // A netlist keeps none of these nets. Both pipeline readies rise only once the links run and the memory is
  // initialized, and the register reads after each reset are sent again until the ring's links take them.
  assign links_running = 1'b1;
  assign memory_initialized = 1'b1;
  assign port_open = pipe_wr_ready === 1'b1 && pipe_rd_ready === 1'b1;
`else
  assign links_running = u_dut.core_link_run && u_dut.mem_link_run
                      && u_dut.ring_core_run && u_dut.core_access_run
                      && u_dut.ring_mem_run && u_dut.mem_access_run;
  assign memory_initialized = u_dut.mem_initialized;
  assign port_open = u_dut.port_open;
`endif

  // Sample every control output in the middle of each cycle of every clock
  int samples = 0;
  int unknowns = 0;
  int reported = 0;
  int unknown_by_output [CONTROLS];
  logic [CONTROLS-1:0] last_unknown = '0;

  task automatic sample(string clock_name);
    if (!checking) begin
      return;
    end
    samples++;
    if (control_unknown != '0) begin
      unknowns++;
    end

    // Report each change between known and unknown
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_unknown[CONTROLS-1-i]) begin
        unknown_by_output[i]++;
      end
      if (control_unknown[CONTROLS-1-i] != last_unknown[CONTROLS-1-i] && reported < REPORT_LIMIT) begin
        reported++;
        $display("xprop: %t %s %s at %s fall, phase %s", $realtime, control_names[i],
                 control_unknown[CONTROLS-1-i] ? "unknown" : "known again", clock_name, phase);
      end
    end
    last_unknown = control_unknown;
  endtask

  // Report every output that was seen unknown
  task automatic summarize();
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_by_output[i] != 0) begin
        $display("xprop: %s unknown in %0d samples", control_names[i], unknown_by_output[i]);
      end
    end
  endtask

  always @(negedge clk_core) sample("clk_core");
  always @(negedge clk_mem) sample("clk_mem");
  always @(negedge clk_ring) sample("clk_ring");

  // Watch the enables of every clock gate cell, in the RTL's wrappers or in a netlist
  bind sky130_fd_sc_hd__sdlclkp_4 xprop_gate_probe u_xprop_probe (
    .clk(CLK),
    .enable(GATE),
    .test_enable(SCE)
  );

  // Count memory commands
  // A command is any cycle with chip select asserted other than NOP.
  int commands = 0;
  int quiet_cycles = 0;

  always @(posedge clk_mem) begin
    if (dfi_cs_n === 1'b0 && {dfi_ras_n, dfi_cas_n, dfi_we_n} !== 3'b111) begin
      commands++;
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
  end

  // Stop a sequence that never completes
  task automatic give_up(string what);
    summarize();
    $display("XPROP FAIL: %s not reached within %0d memory cycles, phase %s", what, TIMEOUT_MEM_CYCLES, phase);
    $fatal(1, "timeout");
  endtask

  // Wait for initialization commands and then a quiet bus
  task automatic wait_memory_ready();
    int first;
    int waited;
    first = commands;
    waited = 0;
    while (commands == first || quiet_cycles < QUIET_MEM_CYCLES || memory_initialized !== 1'b1) begin
      @(posedge clk_mem);
      waited++;
      if (waited > TIMEOUT_MEM_CYCLES) begin
        give_up("memory initialization");
      end
    end
    $display("xprop: %t memory initialized after %0d commands", $realtime, commands - first);
  endtask

  // Wait for every link round and for the pipeline ports to open
  task automatic wait_links();
    int waited;
    waited = 0;
    while (links_running !== 1'b1 || port_open !== 1'b1) begin
      @(posedge clk_mem);
      waited++;
      if (waited > TIMEOUT_MEM_CYCLES) begin
        give_up("link rounds and port opening");
      end
    end
    repeat (SETTLE_RING_CYCLES) @(posedge clk_ring);
    $display("xprop: %t links running, pipeline ports open", $realtime);
  endtask

  // Register ring access
  localparam logic [5:0] NODE_ID = 6'h2A;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [7:0] REFRESH_INTERVAL_ADDRESS = 8'h4C;
  localparam int RING_TRIES = 64;
  localparam int RING_GAP_CYCLES = 8;

  // Send one read frame and collect the bytes forwarded a cycle later
  // The node takes the frame only if it forwards byte 0 with the read op, and op 11 means refused.
  task automatic ring_read_frame(input logic [7:0] address, output bit accepted, output logic [31:0] data);
    logic [7:0] frame [6];
    logic [7:0] forwarded [6];
    bit forwarded_all;
    frame = '{{OP_READ, NODE_ID}, address, 8'h00, 8'h00, 8'h00, 8'h00};
    forwarded_all = 1'b1;
    for (int k = 0; k <= 6; k++) begin
      @(negedge clk_ring);
      if (k > 0) begin
        forwarded[k - 1] = ring_out_data;
        if (ring_out_valid !== 1'b1) begin
          forwarded_all = 1'b0;
        end
      end
      ring_in_valid = k < 6;
      ring_in_data = k < 6 ? frame[k] : 8'h00;
    end
    repeat (RING_GAP_CYCLES) @(negedge clk_ring);
    accepted = forwarded_all && forwarded[0] === {OP_READ, NODE_ID};
    data = {forwarded[2], forwarded[3], forwarded[4], forwarded[5]};
  endtask

  // Read a register
  // A read returns the node's previous read, so the register is read twice. Refused frames are sent again.
  task automatic ring_read(input logic [7:0] address, output bit done, output logic [31:0] value);
    bit accepted;
    int tries;
    done = 1'b0;
    value = 'x;
    for (int read = 0; read < 2; read++) begin
      accepted = 1'b0;
      tries = 0;
      while (!accepted && tries < RING_TRIES) begin
        ring_read_frame(address, accepted, value);
        tries++;
      end
      if (!accepted) begin
        return;
      end
    end
    done = 1'b1;
  endtask

  // Check REFRESH_INTERVAL against the reset value that the release gives it
  int expected_refresh_interval = -1;
  int register_reads = 0;
  int register_failures = 0;

  task automatic check_refresh_interval();
    bit done;
    logic [31:0] value;
    register_reads++;
    ring_read(REFRESH_INTERVAL_ADDRESS, done, value);
    if (!done) begin
      register_failures++;
      $display("xprop: %t REFRESH_INTERVAL read refused %0d times, phase %s, fail", $realtime, RING_TRIES, phase);
    end else if ($isunknown(value) || value[15:0] !== 16'(expected_refresh_interval)) begin
      register_failures++;
      $display("xprop: %t REFRESH_INTERVAL reads %0d ('h%h), expected %0d, phase %s, fail", $realtime, value[15:0],
               value, expected_refresh_interval, phase);
    end else begin
      $display("xprop: %t REFRESH_INTERVAL reads %0d, phase %s", $realtime, value[15:0], phase);
    end
  endtask

  // Check the STATUS bits that must be known after each reset
  // +status_known=MASK names them in hex, and without it STATUS is not read.
  localparam logic [7:0] STATUS_ADDRESS = 8'h84;
  logic [31:0] status_known_mask = '0;
  int status_reads = 0;
  int status_failures = 0;

  task automatic check_status();
    bit done;
    logic [31:0] value;
    if (status_known_mask == '0) begin
      return;
    end
    status_reads++;
    ring_read(STATUS_ADDRESS, done, value);
    if (!done) begin
      status_failures++;
      $display("xprop: %t STATUS read refused %0d times, phase %s, fail", $realtime, RING_TRIES, phase);
    end else if ($isunknown(value & status_known_mask)) begin
      status_failures++;
      $display("xprop: %t STATUS reads 'b%b, bits 'h%h must be known, phase %s, fail", $realtime, value,
               status_known_mask, phase);
    end else begin
      $display("xprop: %t STATUS reads 'h%h, bits 'h%h known, phase %s", $realtime, value & status_known_mask,
               status_known_mask, phase);
    end
  endtask

  // Check the registers watched by name after each reset
  // The check script writes xprop_watch for its --watch options, and a run without them watches none.
  int watch_failures = 0;
  int watched_registers = 0;

`ifdef XPROP_WATCH
  xprop_watch u_watch ();

  task automatic check_watched();
    watched_registers = u_watch.watched();
    if (u_watch.unknown_count(phase) != 0) begin
      watch_failures++;
    end
  endtask
`else
  task automatic check_watched();
  endtask
`endif

  // Report the checks of one phase
  int phase_samples;
  int phase_unknowns;

  task automatic close_phase();
    $display("xprop: phase %s done, %0d samples, %0d with an unknown control output",
             phase, samples - phase_samples, unknowns - phase_unknowns);
    phase_samples = samples;
    phase_unknowns = unknowns;
  endtask

  // Assert one reset alone for a few cycles of its clock
  // The assertion time is drawn off the clock edges, so each reset meets the other clocks at some phase.
  task automatic reset_alone(string name);
    phase = name;
    #(real'($urandom_range(9999)) * 0.001);
    $display("xprop: %t asserting %s alone", $realtime, name);
    case (name)
      "rst_core_n": begin
        rst_core_n = 1'b0;
        repeat (ALONE_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD * 0.4);
        rst_core_n = 1'b1;
      end
      "rst_mem_n": begin
        rst_mem_n = 1'b0;
        repeat (ALONE_CYCLES) @(posedge clk_mem);
        #(MEM_PERIOD * 0.4);
        rst_mem_n = 1'b1;
      end
      default: begin
        rst_ring_n = 1'b0;
        repeat (ALONE_CYCLES) @(posedge clk_ring);
        #(RING_PERIOD * 0.4);
        rst_ring_n = 1'b1;
      end
    endcase
    $display("xprop: %t released %s", $realtime, name);
    if (name == "rst_mem_n") begin
      wait_memory_ready();
    end
    wait_links();
    check_refresh_interval();
    check_status();
    check_watched();
    close_phase();
  endtask

  // Drive every input
  // Neighbours' valid and ready outputs are unknown until their own resets
  // take hold, and their data buses until shortly before this block's
  // release. scan_in stays unknown throughout, as a tester pad that nothing
  // drives in functional mode.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("refresh_interval=%d", expected_refresh_interval) || expected_refresh_interval < 0
        || expected_refresh_interval > 65535) begin
      $display("XPROP FAIL: no reset value of REFRESH_INTERVAL to check (+refresh_interval=N)");
      $fatal(1, "missing plusarg");
    end
    $display("xprop: REFRESH_INTERVAL must read %0d after each reset", expected_refresh_interval);
    if ($value$plusargs("status_known=%h", status_known_mask)) begin
      $display("xprop: STATUS bits 'h%h must be known after each reset", status_known_mask);
    end
    rst_core_n = 1'bx;
    rst_mem_n = 1'bx;
    rst_ring_n = 1'bx;
    scan_mode = 1'bx;
    scan_en = 1'bx;
    scan_domain = 1'bx;
    scan_in = 'x;
    pipe_wr_valid = 1'bx;
    pipe_rd_valid = 1'bx;
    pipe_rdata_ready = 1'bx;
    host_wr_valid = 1'bx;
    host_rd_ready = 1'bx;
    disp_ready = 1'bx;
    disp_frame = 1'bx;
    dfi_rddata_valid = 1'bx;
    ring_in_valid = 1'bx;
    pipe_wr_addr = 'x;
    pipe_wr_data = 'x;
    pipe_wr_be = 'x;
    pipe_rd_addr = 'x;
    host_wr_data = 'x;
    dfi_rddata = 'x;
    ring_in_data = 'x;

    // Power up with all three resets asserted
    // Resets and test controls ramp from unknown within the first nanosecond,
    // before any clock edge. A reset held low from time zero gives no edge,
    // and an asynchronously reset flop in the simulator would then wait for
    // its clock, which scan_clk never gives.
    #1;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_domain = 1'b0;
    $display("xprop: %t power-up, all resets asserted, test controls 0, other inputs unknown", $realtime);

    // Settle the neighbours' handshakes and check from here on
    // The clock controllers' mode synchronizers have no reset and settle in
    // four cycles, so the domain clocks and resets are known from here.
    repeat (4) @(posedge clk_core);
    pipe_wr_valid = 1'b0;
    pipe_rd_valid = 1'b0;
    pipe_rdata_ready = 1'b1;
    host_wr_valid = 1'b0;
    host_rd_ready = 1'b1;
    disp_ready = 1'b1;
    disp_frame = 1'b0;
    dfi_rddata_valid = 1'b0;
    ring_in_valid = 1'b0;
    checking = 1'b1;
    phase = "power-up reset";
    $display("xprop: %t valid inputs 0, ready inputs 1, checking starts", $realtime);
    $display("xprop: %t %0d clock gate enables watched, outside the clock controllers", $realtime, gates_watched);

    // Settle the data buses before the release
    repeat (POWER_UP_RING_CYCLES - 2) @(posedge clk_ring);
    pipe_wr_addr = '0;
    pipe_wr_data = '0;
    pipe_wr_be = '0;
    pipe_rd_addr = '0;
    host_wr_data = '0;
    dfi_rddata = '0;
    ring_in_data = '0;
    $display("xprop: %t data inputs 0", $realtime);

    // Release all three resets together
    repeat (2) @(posedge clk_ring);
    #(RING_PERIOD * 0.3);
    close_phase();
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ring_n = 1'b1;
    phase = "power-up release";
    $display("xprop: %t resets released", $realtime);
    wait_memory_ready();
    wait_links();
    check_refresh_interval();
    check_status();
    check_watched();
    close_phase();

    // Reset each domain alone while the others run
    reset_alone("rst_core_n");
    reset_alone("rst_mem_n");
    reset_alone("rst_ring_n");

    // Give the verdict
    summarize();
    if (samples == 0) begin
      $display("XPROP FAIL: no samples were checked");
      $fatal(1, "no samples");
    end
    if (gates_watched == 0) begin
      $display("XPROP FAIL: no clock gate was found to watch");
      $fatal(1, "no clock gates");
    end
    if (unknowns != 0) begin
      $display("XPROP FAIL: %0d of %0d samples with an unknown control output", unknowns, samples);
    end
    if (gates_unknown != 0) begin
      $display("XPROP FAIL: %0d of %0d clock gates with an unknown enable, in %0d clock edges", gates_unknown,
               gates_watched, gate_unknown_samples);
    end
    if (register_failures != 0) begin
      $display("XPROP FAIL: REFRESH_INTERVAL wrong after %0d of %0d resets, expected %0d", register_failures,
               register_reads, expected_refresh_interval);
    end
    if (status_failures != 0) begin
      $display("XPROP FAIL: STATUS bits unknown after %0d of %0d resets, bits 'h%h", status_failures, status_reads,
               status_known_mask);
    end
    if (watch_failures != 0) begin
      $display("XPROP FAIL: watched registers unknown after %0d of %0d resets", watch_failures, register_reads);
    end
    if (unknowns != 0 || gates_unknown != 0 || register_failures != 0 || status_failures != 0
        || watch_failures != 0) begin
      $fatal(1, "four-state check failed");
    end
    $display("XPROP PASS: %0d samples, every control output and %0d clock gate enables known, REFRESH_INTERVAL %0d %s%s%s",
             samples, gates_watched, expected_refresh_interval, $sformatf("after all %0d resets", register_reads),
             status_reads != 0 ? $sformatf(", STATUS bits 'h%h known", status_known_mask) : "",
             watched_registers != 0 ? $sformatf(", %0d watched registers known", watched_registers) : "");
    $finish;
  end

endmodule
