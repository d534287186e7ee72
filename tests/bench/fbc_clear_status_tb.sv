// Clear status testbench

`timescale 1ns/1ps

module fbc_clear_status_tb;

  import fbc_pkg::*;
  import fbc_tb_pkg::*;

  localparam int CLEAR_BIT = 1;
  localparam int HOST_BUSY_BIT = 4;
  localparam int CLEAR_BUSY_BIT = 1;
  localparam bit [7:0] UNMAPPED_ADDRESS = 8'hFF;

  // Clocks
  real core_period = 13.333;
  real mem_period = 10.0;
  real ring_period = 40.0;
  logic clk_core = 0;
  logic clk_mem = 0;
  logic clk_ring = 0;
  int seed = 7;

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

  // Host and display ports, whose reads are always taken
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
    #(5_000_000.0);
    fail("watchdog: clear status test still running after 5000000 ns");
    $display("BENCH FAIL: watchdog, clear status test still running after 5000000 ns");
    $fatal(1, "watchdog");
  end

  // First failure, for the verdict line
  string first_failure = "";

  function automatic void case_fail(string message);
    if (first_failure == "") first_failure = message;
    fail(message);
  endfunction

  // Words that pipeline writes or clears are expected to leave, all others keep their pattern
  value_t expected_image[word_t];

  // Pipeline write driver
  typedef struct {
    bit [25:0] address;
    value_t data;
    bit [7:0] byte_enable;
  } write_item_t;

  write_item_t write_queue[$];
  write_item_t write_current;
  bit write_offered = 0;
  int writes_taken = 0;

  function automatic void queue_write(bit [25:0] address, bit [7:0] byte_enable);
    write_item_t item;
    word_t word;
    value_t previous;
    word = address[25:3];
    previous = expected_image.exists(word) ? expected_image[word] : device_peek(word);
    item.address = address;
    item.data = random64();
    item.byte_enable = byte_enable;
    expected_image[word] = merge(previous, item.data, byte_enable, ALL_ONES);
    write_queue.push_back(item);
  endfunction

  // Offer at the falling edge, where pipe_wr_ready already holds the value that the next rising edge samples
  always @(negedge clk_core) begin
    if (!write_offered && write_queue.size() != 0) begin
      write_current = write_queue.pop_front();
      write_offered = 1;
    end
    pipe_wr_valid = write_offered;
    pipe_wr_addr = write_current.address;
    pipe_wr_data = write_current.data;
    pipe_wr_be = write_current.byte_enable;
    if (write_offered && pipe_wr_ready === 1'b1) begin
      writes_taken++;
      write_offered = 0;
    end
  end

  // Pipeline read driver and response check
  // The reads cover words that nothing writes, so every response must carry the word's pattern.
  bit [25:0] read_queue[$];
  bit read_offered = 0;
  bit [25:0] read_current = '0;
  word_t reads_open[$];
  int reads_taken = 0;
  int responses = 0;
  bit hold_responses = 0;

  always @(negedge clk_core) begin
    word_t word;
    pipe_rdata_ready = !hold_responses;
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
        word = reads_open.pop_front();
        if (pipe_rdata !== pattern(word)) begin
          case_fail($sformatf("pipeline read of word %h returned %h, expected %h", word, pipe_rdata, pattern(word)));
        end
      end
      responses++;
    end
  end

  // Bursts of the watched clear at the PHY port, sampled in mid-cycle as the SDRAM model samples them
  bit clear_watch = 0;
  realtime clear_line_time[bit [20:0]];
  int clear_lines_total = 0;
  int clear_lines_done = 0;
  realtime clear_last_burst = 0.0;

  function automatic void watch_clear(word_t base, int width, int pitch, int height, value_t color);
    word_t word;
    clear_line_time.delete();
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        word = base + word_t'(y * pitch + x);
        clear_line_time[word[22:2]] = -1.0;
        expected_image[word] = color;
      end
    end
    clear_lines_total = clear_line_time.size();
    clear_lines_done = 0;
    clear_watch = 1;
  endfunction

  function automatic void expect_rectangle(word_t base, int width, int pitch, int height, value_t color);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) expected_image[base + word_t'(y * pitch + x)] = color;
    end
  endfunction

  always @(negedge clk_mem) begin
    word_t word;
    if (clear_watch && dfi_cke === 1'b1 && {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} === 4'b0100) begin
      word = sdram_word(u_sdram.open_row[dfi_bank], dfi_bank, {dfi_address[8:2], 2'b00});
      if (clear_line_time.exists(word[22:2]) && clear_line_time[word[22:2]] < 0.0) begin
        clear_line_time[word[22:2]] = $realtime;
        clear_lines_done++;
        clear_last_burst = $realtime;
      end
    end
  end

  function automatic int bursts_by(realtime moment);
    int count;
    count = 0;
    foreach (clear_line_time[line]) begin
      if (clear_line_time[line] >= 0.0 && clear_line_time[line] <= moment) count++;
    end
    return count;
  endfunction

  // Ring frames for this node as the node samples them
  int ring_run = 0;
  bit ring_ours = 0;
  bit [1:0] ring_op = 0;
  bit [7:0] ring_address = 0;
  bit ring_refused = 0;
  realtime accepted_end = 0.0;
  bit [1:0] accepted_op = 0;
  bit [7:0] accepted_address = 0;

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

  // STATUS reads with the end of each read's frame
  realtime status_end[$];
  bit status_clear[$];

  task automatic read_status(output bit [31:0] value);
    bit [31:0] unused;
    realtime frame_end;
    u_ring.read_posted(REG_STATUS, unused);
    if (accepted_op != RING_OP_READ || accepted_address != REG_STATUS) case_fail("ring monitor lost a STATUS read frame");
    frame_end = accepted_end;
    u_ring.read_posted(UNMAPPED_ADDRESS, value);
    status_end.push_back(frame_end);
    status_clear.push_back(value[CLEAR_BIT]);
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] value);
    u_ring.read_register(address, value);
  endtask

  // Judge each STATUS read against the first clear's bursts at the PHY port
  // The core takes a read's access after its frame ends, within two synchronizer stages of the ring to core
  // handshake, so the latest take is allowed two ring and four core cycles after the end. The memory side
  // issues a burst at most four memory cycles before it leaves the PHY port. A read of clear = 0 is an error
  // only when the last burst leaves the port later than both margins allow.
  function automatic void judge_status(string label, int first, realtime start_end);
    realtime latest;
    int wrong;
    wrong = 0;
    for (int i = first; i < status_end.size(); i++) begin
      if (status_clear[i] != 1'b0) continue;
      latest = status_end[i] + 2.0 * ring_period + 4.0 * core_period;
      if (clear_lines_done == clear_lines_total && clear_last_burst - 4.0 * mem_period <= latest) continue;
      wrong++;
      if (wrong == 1) begin
        case_fail($sformatf("%s, STATUS.clear read 0 from the read frame ending at %0.1f ns, %0.1f ns after the clear start frame, when the clear had issued %0d of its %0d bursts%s",
                            label, status_end[i], status_end[i] - start_end, bursts_by(latest + 4.0 * mem_period),
                            clear_lines_total,
                            (clear_lines_done == clear_lines_total) ?
                              $sformatf(" (its last burst left the PHY port at %0.1f ns)", clear_last_burst) :
                              $sformatf(" (%0d issued in all)", clear_lines_done)));
      end
    end
    if (wrong > 1) case_fail($sformatf("%s, %0d STATUS reads in all gave clear = 0 before the clear's last burst", label, wrong));
    if (wrong == 0) note($sformatf("%s: %0d STATUS reads agree with the clear's bursts", label, status_end.size() - first));
  endfunction

  // Compare the SDRAM with the expected image, pattern elsewhere
  function automatic void check_image(string label);
    word_t words[$];
    int differing;
    word_t first;
    foreach (expected_image[word]) words.push_back(word);
    foreach (device[word]) begin
      if (!expected_image.exists(word)) words.push_back(word);
    end
    differing = 0;
    foreach (words[i]) begin
      value_t expected;
      expected = expected_image.exists(words[i]) ? expected_image[words[i]] : pattern(words[i]);
      if (device_peek(words[i]) !== expected) begin
        if (differing == 0) first = words[i];
        differing++;
      end
    end
    if (differing != 0) begin
      case_fail($sformatf("%s, %0d of %0d words differ from the expected image, word %h holds %h, expected %h%s", label,
                          differing, words.size(), first, device_peek(first),
                          expected_image.exists(first) ? expected_image[first] : pattern(first),
                          expected_image.exists(first) ? "" : " (outside every rectangle asked for)"));
    end else begin
      note($sformatf("%s: %0d words match the expected image", label, words.size()));
    end
  endfunction

  // Poll a register bit until it reads 0
  task automatic poll_clear(string label, int limit, bit relax_after_burst, inout bit relaxed, output int polls);
    bit [31:0] value;
    polls = 0;
    do begin
      read_status(value);
      polls++;
      if (relax_after_burst && !relaxed && (clear_lines_done > 0 || polls >= 300)) begin
        relax_traffic(label);
        relaxed = 1;
      end
    end while (value[CLEAR_BIT] !== 1'b0 && polls < limit);
    if (value[CLEAR_BIT] !== 1'b0) case_fail($sformatf("%s, STATUS.clear still 1 after %0d reads", label, polls));
  endtask

  // Return the memory to the pipeline, so that the clear can finish
  task automatic relax_traffic(string label);
    u_ring.write_register(REG_DISP_CONTROL, 0);
    u_ring.write_register(REG_SLICE_PIPE, DEFAULT_SLICE_PIPE);
    u_ring.write_register(REG_SLICE_HOST, DEFAULT_SLICE_HOST);
    u_ring.write_register(REG_SLICE_DISP, DEFAULT_SLICE_DISP);
    note($sformatf("%s: display stopped and slices reset, %0d of %0d bursts issued", label, clear_lines_done,
                   clear_lines_total));
  endtask

  // Start a clear, poll STATUS as a driver does, then rewrite the rectangle and start a second clear
  task automatic run_clears(string label, word_t base, int width, int pitch, int height, word_t second_base,
                            int second_width, bit relax);
    value_t color;
    bit [31:0] value;
    realtime start_end;
    int first_read;
    int polls;
    int waited;
    bit relaxed;
    color = random64();
    u_ring.write_register(REG_CLEAR_COLOR_LO, color[31:0]);
    u_ring.write_register(REG_CLEAR_COLOR_HI, color[63:32]);
    u_ring.write_register(REG_CLEAR_BASE, base);
    u_ring.write_register(REG_CLEAR_WIDTH, width);
    u_ring.write_register(REG_CLEAR_PITCH, pitch);
    u_ring.write_register(REG_CLEAR_HEIGHT, height);
    watch_clear(base, width, pitch, height, color);
    first_read = status_end.size();
    u_ring.write_register(REG_CONTROL, 32'h2);
    if (accepted_op != RING_OP_WRITE || accepted_address != REG_CONTROL) case_fail("ring monitor lost the clear start frame");
    start_end = accepted_end;
    hold_responses = 0;
    note($sformatf("%s: clear of %0d x %0d words at word %h started, %0d of %0d pipeline reads answered", label,
                   width, height, base, responses, reads_taken));

    // Poll as a driver does
    relaxed = !relax;
    poll_clear(label, 1000, relax, relaxed, polls);
    note($sformatf("%s: STATUS.clear reads 0 at the %0d. read, %0d of %0d bursts issued", label, polls,
                   clear_lines_done, clear_lines_total));

    // Rewrite the rectangle as a driver may once STATUS.clear reads 0
    u_ring.write_register(REG_CLEAR_BASE, second_base);
    u_ring.write_register(REG_CLEAR_WIDTH, second_width);
    expect_rectangle(second_base, second_width, pitch, height, color);
    u_ring.write_register(REG_CONTROL, 32'h2);
    note($sformatf("%s: second clear of %0d x %0d words at word %h started", label, second_width, height, second_base));
    poll_clear(label, 1000, relax, relaxed, polls);
    polls = 0;
    do begin
      read_register(REG_MEM_STATUS, value);
      polls++;
    end while (value[CLEAR_BUSY_BIT] !== 1'b0 && polls < 200);
    waited = 0;
    while (clear_lines_done < clear_lines_total && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    judge_status(label, first_read, start_end);
    clear_watch = 0;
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

  // Wait for the pipeline reads and the host transfer to finish
  task automatic wait_traffic_done(string label);
    bit [31:0] value;
    int waited;
    int polls;
    waited = 0;
    while ((read_queue.size() != 0 || read_offered || reads_open.size() != 0) && waited < 100000) begin
      @(negedge clk_core);
      waited++;
    end
    if (reads_open.size() != 0 || read_queue.size() != 0) case_fail($sformatf("%s, %0d pipeline reads unanswered", label,
                                                                              reads_open.size() + read_queue.size()));
    polls = 0;
    do begin
      read_register(REG_STATUS, value);
      polls++;
    end while (value[HOST_BUSY_BIT] !== 1'b0 && polls < 1000);
    if (value[HOST_BUSY_BIT] !== 1'b0) case_fail($sformatf("%s, STATUS.host_busy still 1 after %0d reads", label, polls));
  endtask

  // Bring the memory up, or back up after a memory reset
  task automatic wait_memory(string label);
    bit [31:0] value;
    int waited;
    waited = 0;
    while (!memory_initialized && waited < 50000) begin
      @(negedge clk_mem);
      waited++;
    end
    if (!memory_initialized) case_fail($sformatf("%s, the SDRAM was never initialized", label));
    waited = 0;
    do begin
      read_register(REG_STATUS, value);
      waited++;
    end while (value[2] !== 1'b1 && waited < 200);
    if (value[2] !== 1'b1) case_fail($sformatf("%s, STATUS.memory_ready never read 1", label));
    note($sformatf("%s: memory ready, clk_mem period %0.1f ns", label, mem_period));
  endtask

  task automatic power_up();
    repeat (8) @(posedge clk_ring);
    u_sdram.enabled = 1;
    u_ring.enabled = 1;
    #(ring_period * real'(random_range(0, 999)) / 1000.0);
    rst_ring_n = 1;
    #(core_period * real'(random_range(0, 999)) / 1000.0);
    rst_core_n = 1;
    #(mem_period * real'(random_range(0, 999)) / 1000.0);
    rst_mem_n = 1;
    wait_memory("power-up");
  endtask

  // Case 2a: the clear start waits behind reads that wait for return space
  task automatic case_queued_reads();
    string label;
    int stalled;
    int waited;
    label = "case 2a";
    note($sformatf("%s: display and host traffic, pipeline reads held, partial lines, clear", label));
    u_ring.write_register(REG_SLICE_PIPE, 16);
    u_ring.write_register(REG_SLICE_HOST, 2000);
    u_ring.write_register(REG_SLICE_DISP, 2000);
    u_ring.write_register(REG_DISP_CONTROL, 1);
    u_ring.write_register(REG_HOST_ADDR, 32'h100_0000);
    u_ring.write_register(REG_HOST_LENGTH, 20000);
    u_ring.write_register(REG_HOST_CONTROL, 3);

    // Hold the responses and send reads until the port stops taking them
    hold_responses = 1;
    for (int i = 0; i < 300; i++) read_queue.push_back(26'h200_0000 + 26'(i * 8));
    stalled = 0;
    waited = 0;
    while (stalled < 8000 && read_queue.size() != 0 && waited < 60000) begin
      @(negedge clk_core);
      stalled = (read_offered && pipe_rd_ready !== 1'b1) ? stalled + 1 : 0;
      waited++;
    end
    note($sformatf("%s: %0d pipeline reads taken with the responses held", label, reads_taken));

    // Leave 32 partial lines in the buffer
    for (int k = 0; k < 32; k++) queue_write(26'h2bf200 + 26'(k * 32), 8'h3C);
    wait_writes_taken(label);
    run_clears(label, 23'h30_0000, 256, 256, 8, 23'h31_0000, 16, 1);
    wait_traffic_done(label);
    check_image(label);
  endtask

  // Case 2b: the clear start waits behind line writes to many rows with a slow memory clock
  task automatic case_slow_memory();
    string label;
    bit [25:0] address;
    label = "case 2b";
    note($sformatf("%s: memory reset to change clk_mem to 36 ns", label));
    rst_mem_n = 0;
    repeat (20) @(negedge clk_mem);
    mem_period = 36.0;
    repeat (4) @(negedge clk_mem);
    rst_mem_n = 1;
    wait_memory(label);

    // Open more lines than the buffer holds, one row each, so every line write needs its own ACT and PRE
    note($sformatf("%s: 56 partial lines in 56 rows of bank 1, then the clear", label));
    for (int k = 0; k < 56; k++) begin
      address = {12'(12'h500 + k), 2'd1, 9'(k * 4 % 512), 3'b000};
      queue_write(address, 8'hC3);
    end
    wait_writes_taken(label);
    run_clears(label, sdram_word(12'h700, 2'd2, 9'd6), 37, 64, 3, sdram_word(12'h702, 2'd3, 9'd10), 9, 0);
    check_image(label);
  endtask

  initial begin
    note($sformatf("clear status test, seed %0d, core period %0.3f ns", seed, core_period));
    power_up();
    u_ring.write_register(REG_WCB_IDLE, 0);

    case_queued_reads();
    case_slow_memory();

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
