// Flush visibility testbench

`timescale 1ns/1ps

module fbc_flush_tb;

  import fbc_pkg::*;
  import fbc_tb_pkg::*;

  localparam int WCB_LINES = 32;
  localparam int FLUSH_BUSY_BIT = 3;
  localparam bit [7:0] UNMAPPED_ADDRESS = 8'hFF;

  // A line write queued when flush_busy falls reaches memory well within this many core cycles, because the
  // pipeline queue holds only a few entries and no other port takes memory time in this bench.
  localparam int DRAIN_CYCLES = 1500;

  // Clocks
  real core_period = 13.333;
  real mem_period = 10.0;
  real ring_period = 40.0;
  logic clk_core = 0;
  logic clk_mem = 0;
  logic clk_ring = 0;
  int seed = 5;
  int rounds = 6;
  real miss_lead = 21.0;

  // Resets
  logic rst_core_n = 0;
  logic rst_mem_n = 0;
  logic rst_ring_n = 0;
  logic [7:0] scan_out;

  // Pipeline port
  logic pipe_wr_valid = 0;
  logic pipe_wr_ready;
  logic [25:0] pipe_wr_addr = '0;
  logic [63:0] pipe_wr_data = '0;
  logic [7:0] pipe_wr_be = '0;
  logic pipe_rd_valid = 0;
  logic pipe_rd_ready;
  logic [25:0] pipe_rd_addr = '0;
  logic pipe_rdata_valid;
  logic pipe_rdata_ready = 1;
  logic [63:0] pipe_rdata;

  // Idle host and display ports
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
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("miss_lead_ns=%f", miss_lead));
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
    #(2_000_000.0);
    fail("watchdog: flush test still running after 2000000 ns");
    $display("BENCH FAIL: watchdog, flush test still running after 2000000 ns");
    $fatal(1, "watchdog");
  end

  // First failure, for the verdict line
  string first_failure = "";

  function automatic void case_fail(string message);
    if (first_failure == "") first_failure = message;
    fail(message);
  endfunction

  // Values of each written word, one after each accepted write
  // Entry 0 is the value before the first write. Write data differs from the value before it in every enabled
  // byte, so each accepted write leaves a value of its own.
  typedef real time_list_t[$];
  value_list_t chain[word_t];
  time_list_t chain_taken[word_t];

  // Pipeline write driver
  typedef struct {
    bit [25:0] address;
    value_t data;
    bit [7:0] byte_enable;
    realtime not_before;
  } write_item_t;

  write_item_t write_queue[$];
  write_item_t write_current;
  bit write_offered = 0;
  int writes_taken = 0;
  realtime last_write_taken = 0.0;

  function automatic void queue_write(bit [25:0] address, bit [7:0] byte_enable, realtime not_before = 0.0);
    write_item_t item;
    word_t word;
    value_t previous;
    value_t data;
    word = address[25:3];
    if (!chain.exists(word)) begin
      chain[word] = '{device_peek(word)};
      chain_taken[word] = '{0.0};
    end
    previous = chain[word][chain[word].size() - 1];
    data = random64();
    for (int i = 0; i < 8; i++) begin
      if (data[8*i +: 8] == previous[8*i +: 8]) data[8*i +: 8] = ~previous[8*i +: 8];
    end
    chain[word].push_back(merge(previous, data, byte_enable, ALL_ONES));
    chain_taken[word].push_back(-1.0);
    item.address = address;
    item.data = data;
    item.byte_enable = byte_enable;
    item.not_before = not_before;
    write_queue.push_back(item);
  endfunction

  // Record the taken time in the first chain entry still waiting for one
  function automatic void take_write(write_item_t item, realtime edge_time);
    word_t word;
    word = item.address[25:3];
    foreach (chain_taken[word][i]) begin
      if (chain_taken[word][i] < 0.0) begin
        chain_taken[word][i] = edge_time;
        break;
      end
    end
    writes_taken++;
    last_write_taken = edge_time;
  endfunction

  // Offer at the falling edge, where pipe_wr_ready already holds the value that the next rising edge samples
  always @(negedge clk_core) begin
    if (!write_offered && write_queue.size() != 0 && $realtime >= write_queue[0].not_before) begin
      write_current = write_queue.pop_front();
      write_offered = 1;
    end
    pipe_wr_valid = write_offered;
    pipe_wr_addr = write_current.address;
    pipe_wr_data = write_current.data;
    pipe_wr_be = write_current.byte_enable;
    if (write_offered && pipe_wr_ready === 1'b1) begin
      take_write(write_current, $realtime + core_period / 2.0);
      write_offered = 0;
    end
  end

  // Pipeline read driver and response monitor
  bit [25:0] read_queue[$];
  bit read_offered = 0;
  bit [25:0] read_current = '0;
  word_t reads_open[$];
  int reads_taken = 0;
  int responses = 0;
  value_t last_response = '0;
  realtime last_response_time = 0.0;

  always @(negedge clk_core) begin
    if (!read_offered && read_queue.size() != 0) begin
      read_current = read_queue.pop_front();
      read_offered = 1;
    end
    pipe_rd_valid = read_offered;
    pipe_rd_addr = read_current;
    if (read_offered && pipe_rd_ready === 1'b1) begin
      reads_open.push_back(read_current[25:3]);
      reads_taken++;
      read_offered = 0;
    end
    if (pipe_rdata_valid === 1'b1 && pipe_rdata_ready) begin
      if (reads_open.size() == 0) begin
        case_fail("pipeline response without an open read");
      end else begin
        void'(reads_open.pop_front());
      end
      last_response = pipe_rdata;
      last_response_time = $realtime + core_period / 2.0;
      responses++;
    end
  end

  // Commands at the PHY port, sampled in mid-cycle as the SDRAM model samples them
  realtime line_written[bit [20:0]];
  realtime line_read[bit [20:0]];

  always @(negedge clk_mem) begin
    word_t word;
    if (dfi_cke === 1'b1 && dfi_cs_n === 1'b0 && dfi_ras_n === 1'b1 && dfi_cas_n === 1'b0) begin
      word = sdram_word(u_sdram.open_row[dfi_bank], dfi_bank, {dfi_address[8:2], 2'b00});
      if (dfi_we_n === 1'b0) begin
        line_written[word[22:2]] = $realtime;
      end else begin
        line_read[word[22:2]] = $realtime;
      end
    end
  end

  // Ring frames for this node as the node samples them
  int ring_run = 0;
  bit ring_ours = 0;
  bit [1:0] ring_op = 0;
  bit [7:0] ring_address = 0;
  bit ring_refused = 0;
  realtime accepted_end = 0.0;
  bit [1:0] accepted_op = 0;
  bit [7:0] accepted_address = 0;
  realtime control_end_due = 0.0;
  event control_started;

  always @(posedge clk_ring) begin
    if (rst_ring_n !== 1'b1 || ring_in_valid !== 1'b1) begin
      ring_run = 0;
    end else begin
      ring_run++;
      if (ring_run == 1) begin
        ring_ours = ring_in_data[5:0] == NODE_ID;
        ring_op = ring_in_data[7:6];
        ring_refused = 0;
      end
      if (ring_run == 2) ring_address = ring_in_data;
      if (ring_run == 2 && ring_ours && ring_op == RING_OP_WRITE && ring_address == REG_CONTROL) begin
        control_end_due = $realtime + 4.0 * ring_period;
        -> control_started;
      end
      if (ring_run == 6 && ring_ours && (ring_op == RING_OP_READ || ring_op == RING_OP_WRITE) && !ring_refused) begin
        accepted_end = $realtime;
        accepted_op = ring_op;
        accepted_address = ring_address;
      end
    end
  end

  // Note a refusal in the forwarded byte 0
  always @(negedge clk_ring) begin
    if (ring_run == 1 && ring_out_valid === 1'b1 && ring_out_data[7:6] === RING_OP_REFUSED) ring_refused = 1;
  end

  // Flush visibility rule
  // A write taken at a core edge before the ring edge that samples the flush frame's last byte counts as taken
  // before the core received the flush. No margin is added: the register write cannot start before its last
  // data byte, and its toggle then passes two synchronizer stages, so the core receives the flush at least two
  // core cycles after that edge and the rule errs only towards leniency.
  function automatic int missing_writes(string label, realtime cutoff, string when);
    int missing;
    int last_before;
    value_t actual;
    bit found;
    missing = 0;
    foreach (chain[word]) begin
      last_before = 0;
      foreach (chain_taken[word][i]) begin
        if (i > 0 && chain_taken[word][i] >= 0.0 && chain_taken[word][i] < cutoff) last_before = i;
      end
      if (last_before == 0) continue;
      actual = device_peek(word);
      found = 0;
      for (int i = last_before; i < chain[word].size(); i++) begin
        if (chain[word][i] == actual) found = 1;
      end
      if (!found) begin
        missing++;
        if (missing == 1) begin
          case_fail($sformatf("%s, %s the write to byte address %h (line %h) taken at %0.1f ns, %0.1f ns before the flush frame ended, is not in memory: it holds %h, expected %h",
                              label, when, {word, 3'b000}, {word[22:2], 5'b00000}, chain_taken[word][last_before],
                              cutoff - chain_taken[word][last_before], actual, chain[word][last_before]));
        end
      end
    end
    if (missing > 1) case_fail($sformatf("%s, %0d words in all miss a write taken before the flush", label, missing));
    return missing;
  endfunction

  // Register access
  task automatic read_status(output bit [31:0] value);
    bit [31:0] unused;
    u_ring.read_posted(REG_STATUS, unused);
    u_ring.read_posted(UNMAPPED_ADDRESS, value);
  endtask

  // Write CONTROL.flush and return the end of its accepted frame
  task automatic write_flush(output realtime frame_end);
    u_ring.write_register(REG_CONTROL, 32'h1);
    if (accepted_op != RING_OP_WRITE || accepted_address != REG_CONTROL) begin
      case_fail("ring monitor lost the flush frame");
    end
    frame_end = accepted_end;
  endtask

  task automatic wait_writes_taken(string label);
    int waited;
    waited = 0;
    while ((write_queue.size() != 0 || write_offered) && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (write_queue.size() != 0 || write_offered) case_fail($sformatf("%s, pipeline writes still waiting after 20000 core cycles", label));
  endtask

  // Poll STATUS until flush_busy reads 0, then allow the drain time and require every earlier write in memory
  task automatic check_flush_busy(string label, realtime cutoff);
    bit [31:0] value;
    int polls;
    realtime fell;
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (value[FLUSH_BUSY_BIT] !== 1'b0 && polls < 200);
    if (value[FLUSH_BUSY_BIT] !== 1'b0) begin
      case_fail($sformatf("%s, STATUS.flush_busy still 1 after %0d reads", label, polls));
      return;
    end
    fell = $realtime;
    note($sformatf("%s: STATUS.flush_busy reads 0 at the %0d. read, %0.1f ns after the flush frame", label, polls,
                   fell - cutoff));
    repeat (DRAIN_CYCLES) @(negedge clk_core);
    void'(missing_writes(label, cutoff,
                         $sformatf("STATUS.flush_busy read 0 and %0d core cycles later", DRAIN_CYCLES)));
  endtask

  // Issue the probe read and wait for its data
  task automatic probe_read(string label, bit [25:0] address, output realtime returned);
    int previous;
    int waited;
    value_t expected;
    previous = responses;
    read_queue.push_back(address);
    waited = 0;
    while (responses == previous && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (responses == previous) begin
      case_fail($sformatf("%s, the probe read of byte address %h was never answered", label, address));
      returned = -1.0;
      return;
    end
    @(posedge clk_core);
    returned = last_response_time;
    expected = chain.exists(address[25:3]) ? chain[address[25:3]][chain[address[25:3]].size() - 1] :
               pattern(address[25:3]);
    if (last_response !== expected) begin
      case_fail($sformatf("%s, the probe read of byte address %h returned %h, expected %h", label, address,
                          last_response, expected));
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
    if (!memory_initialized) case_fail("power-up, the SDRAM was never initialized");
    while (pipe_wr_ready !== 1'b1 && waited < 60000) begin
      @(negedge clk_core);
      waited++;
    end
    note($sformatf("memory initialized after %0d memory cycles", u_sdram.cycle));
  endtask

  // Case 1a: probe read behind a flush of a full buffer
  task automatic case_probe_order();
    bit [25:0] lines[$];
    bit [25:0] probe;
    realtime frame_end;
    realtime returned;
    int early;
    bit [25:0] first_early;
    note("case 1a: 32 partial lines, flush, probe read");
    for (int k = 0; k < WCB_LINES; k++) begin
      lines.push_back(26'h2bf200 + 26'(k * 32));
      queue_write(lines[k], 8'h3C);
    end
    wait_writes_taken("case 1a");
    note($sformatf("case 1a: %0d writes taken, the last at %0.1f ns", WCB_LINES, last_write_taken));
    write_flush(frame_end);
    u_ring.sync();
    probe = 26'h3e17770;
    probe_read("case 1a", probe, returned);
    void'(missing_writes("case 1a", frame_end, "when the probe read's data returned"));

    // Require the probe's READ behind every flushed line's WRITE
    early = 0;
    if (!line_read.exists(probe[25:5])) begin
      case_fail("case 1a, the probe read's READ never left the PHY port");
    end else begin
      foreach (lines[k]) begin
        if (!line_written.exists(lines[k][25:5]) || line_written[lines[k][25:5]] > line_read[probe[25:5]]) begin
          if (early == 0) first_early = lines[k];
          early++;
        end
      end
      if (early != 0) begin
        case_fail($sformatf("case 1a, the probe read's READ left the PHY port at %0.1f ns, before the WRITE of %0d of the %0d flushed lines, among them line %h",
                            line_read[probe[25:5]], early, WCB_LINES, first_early));
      end else begin
        note("case 1a: the probe read's READ follows every flushed line's WRITE");
      end
    end
  endtask

  // Case 1b: a write waiting for a victim's line when the flush arrives
  task automatic case_waiting_write();
    bit [25:0] waiting;
    realtime frame_end;
    realtime returned;
    note("case 1b: full buffer, a miss taken just before the flush");
    for (int k = 0; k < WCB_LINES; k++) queue_write(26'h2c1000 + 26'(k * 32), 8'h3C);
    wait_writes_taken("case 1b");
    u_ring.sync();

    // Offer the miss so that the port takes it about miss_lead ns before the flush frame ends
    waiting = 26'h2c1000 + 26'(WCB_LINES * 32);
    miss_address = waiting;
    miss_done = 1'b0;
    -> miss_armed;
    write_flush(frame_end);
    wait (miss_done);
    wait_writes_taken("case 1b");
    note($sformatf("case 1b: the miss to line %h was taken at %0.1f ns, %0.1f ns before the flush frame ended",
                   waiting, last_write_taken, frame_end - last_write_taken));
    check_flush_busy("case 1b", frame_end);
    probe_read("case 1b", 26'h3e18770, returned);
    void'(missing_writes("case 1b", frame_end, "when the probe read's data returned"));
  endtask

  // Case 1b with the victim's eviction held up by display and host slices
  task automatic case_stalled_victim();
    string label;
    bit [31:0] value;
    realtime frame_end;
    realtime returned;
    int stalled;
    int polls;
    label = "case 1b, stalled eviction";
    note($sformatf("%s: full buffer, memory busy with display and host slices, misses waiting", label));
    u_ring.write_register(REG_SLICE_PIPE, 16);
    u_ring.write_register(REG_SLICE_HOST, 2000);
    u_ring.write_register(REG_SLICE_DISP, 2000);
    for (int k = 0; k < WCB_LINES; k++) queue_write(26'h2c3000 + 26'(k * 32), 8'h3C);
    wait_writes_taken(label);
    u_ring.write_register(REG_DISP_CONTROL, 1);
    u_ring.write_register(REG_HOST_ADDR, 32'h100_0000);
    u_ring.write_register(REG_HOST_LENGTH, 2048);
    u_ring.write_register(REG_HOST_CONTROL, 3);

    // Send misses until one has waited at the port for 40 core cycles
    for (int k = 0; k < 16; k++) queue_write(26'h2c3000 + 26'((WCB_LINES + k) * 32), 8'h3C);
    stalled = 0;
    while (stalled < 40 && (write_queue.size() != 0 || write_offered)) begin
      @(negedge clk_core);
      stalled = (write_offered && pipe_wr_ready !== 1'b1) ? stalled + 1 : 0;
    end
    if (stalled < 40) note($sformatf("%s: no miss waited 40 core cycles at the port", label));
    write_flush(frame_end);
    note($sformatf("%s: flush frame ended at %0.1f ns, %0d misses still queued, the last taken write at %0.1f ns",
                   label, frame_end, write_queue.size() + write_offered, last_write_taken));

    // Stop the display and wait for the host transfer, so that the drain time holds once flush_busy falls
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (value[FLUSH_BUSY_BIT] !== 1'b0 && polls < 400);
    if (value[FLUSH_BUSY_BIT] !== 1'b0) case_fail($sformatf("%s, STATUS.flush_busy still 1 after %0d reads", label, polls));
    note($sformatf("%s: STATUS.flush_busy reads 0 at the %0d. read, %0.1f ns after the flush frame", label, polls,
                   $realtime - frame_end));
    u_ring.write_register(REG_DISP_CONTROL, 0);
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (value[4] !== 1'b0 && polls < 400);
    repeat (DRAIN_CYCLES) @(negedge clk_core);
    void'(missing_writes(label, frame_end,
                         $sformatf("STATUS.flush_busy read 0, the display and host stopped and %0d core cycles later",
                                   DRAIN_CYCLES)));
    probe_read(label, 26'h3e19770, returned);
    void'(missing_writes(label, frame_end, "when the probe read's data returned"));
    wait_writes_taken(label);
    u_ring.write_register(REG_SLICE_PIPE, DEFAULT_SLICE_PIPE);
    u_ring.write_register(REG_SLICE_HOST, DEFAULT_SLICE_HOST);
    u_ring.write_register(REG_SLICE_DISP, DEFAULT_SLICE_DISP);
  endtask

  // Random rounds: bursts of writes over more lines than the buffer holds, a flush at a random point
  task automatic random_round(int round);
    string label;
    bit [25:0] lines[$];
    int line_count;
    int write_count;
    realtime frame_end;
    realtime returned;
    realtime start;
    bit [25:0] address;
    label = $sformatf("random round %0d", round);
    line_count = random_range(WCB_LINES + 8, 3 * WCB_LINES);
    for (int k = 0; k < line_count; k++) lines.push_back(26'h0400000 + 26'(random_range(0, 4095) * 32));
    write_count = 0;
    start = $realtime;

    // Queue the writes in bursts with idle gaps
    while (write_count < 4 * line_count) begin
      int burst;
      realtime at;
      burst = random_range(1, 24);
      at = start + core_period * real'(random_range(0, 6));
      for (int k = 0; k < burst; k++) begin
        address = lines[random_range(0, line_count - 1)] + 26'(random_range(0, 3) * 8);
        queue_write(address, (random_range(0, 3) == 0) ? 8'hFF : 8'(random_range(1, 255)), at);
      end
      write_count += burst;
      start = at + core_period * real'(burst);
    end
    note($sformatf("%s: %0d writes over %0d lines", label, write_count, line_count));

    // Flush at a random point of the stream
    repeat (random_range(0, write_count + 40)) @(negedge clk_core);
    write_flush(frame_end);
    note($sformatf("%s: flush frame ended at %0.1f ns, %0d writes taken by then", label, frame_end, writes_taken));

    // Probe once a later ring read is not refused, while STATUS is polled beside it
    u_ring.sync();
    address = 26'h3f00000 + 26'(random_range(0, 4095) * 32) + 26'(random_range(0, 3) * 8);
    busy_label = label;
    busy_cutoff = frame_end;
    busy_done = 1'b0;
    -> busy_armed;
    probe_read(label, address, returned);
    void'(missing_writes(label, frame_end, "when the probe read's data returned"));
    wait (busy_done);
    wait_writes_taken(label);
  endtask

  // Run the side processes of the cases
  // The cases start these by events rather than by fork and join inside a task, which one of the
  // simulators that sign-off uses does not build.
  bit [25:0] miss_address;
  bit miss_done;
  event miss_armed;
  string busy_label;
  realtime busy_cutoff;
  bit busy_done;
  event busy_armed;

  initial begin
    forever begin
      @(miss_armed);
      @(control_started);
      queue_write(miss_address, 8'h3C, control_end_due - miss_lead - core_period);
      miss_done = 1'b1;
    end
  end

  initial begin
    forever begin
      @(busy_armed);
      check_flush_busy(busy_label, busy_cutoff);
      busy_done = 1'b1;
    end
  end

  initial begin
    note($sformatf("flush test, seed %0d, core period %0.3f ns", seed, core_period));
    power_up();
    u_ring.write_register(REG_WCB_IDLE, 0);

    case_probe_order();
    case_waiting_write();
    case_stalled_victim();
    for (int round = 1; round <= rounds; round++) random_round(round);

    // Report and finish
    u_sdram.final_checks();
    note($sformatf("%0d writes and %0d reads taken, %0d responses; SDRAM: %0d ACT, %0d WRITE, %0d READ, %0d REF",
                   writes_taken, reads_taken, responses, u_sdram.count_act, u_sdram.count_write,
                   u_sdram.count_read, u_sdram.count_refresh));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (first_failure == "") first_failure = "an SDRAM or ring check";
      $display("BENCH FAIL: %s (%0d errors)", first_failure, errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
