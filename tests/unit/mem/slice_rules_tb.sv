// Slice choice and line staging rules at the memory side

`timescale 1ns / 1ps

module fbc_slice_rules_unit_tb;

  import fbc_pkg::*;

  // Device timing at the reset values of the timing registers
  localparam int CAS = 3;
  localparam int PHY_DELAY = 2;
  localparam int T_RP = 2;
  localparam int T_RCD = 2;
  localparam int T_RFC = 7;

  // Allowances of a waiting source
  // A slice may run past its count to finish a staged line (four beats, each waited for up to 12 cycles, and
  // two cycles to be accepted) and then 20 cycles to a burst boundary. Up to nine refreshes can run back to
  // back, and a command reaches the port 4 cycles after it heads the command queue.
  localparam int LINE_FINISH = 54;
  localparam int BOUNDARY_OVERRUN = 20;
  localparam int CREDIT_GRACE = 12;
  localparam int REFRESH_RUN = 65;
  localparam int HEAD_TO_PORT = 4;

  // Length of a measured window
  localparam int WARMUP_CYCLES = 1000;
  localparam int WINDOW_CYCLES = 20000;

  // Source areas, told apart by line number at the port
  localparam logic [LINE_BITS-1:0] PIPE_READ_BASE = 21'h010000;
  localparam logic [LINE_BITS-1:0] PIPE_WRITE_BASE = 21'h020000;
  localparam logic [LINE_BITS-1:0] HOST_BASE = 21'h030000;
  localparam logic [LINE_BITS-1:0] DISP_BASE = 21'h100000;

  // Stalled host line of the staging setting
  // The host queue gets one whole line and three words of the next, then nothing for HOST_STALL_CYCLES.
  // The pipeline first queues slow reads to new rows of one bank, so that the command queue is still full
  // when the host slice reaches its count, and its first line cannot be accepted.
  localparam int HOST_STALL_WORDS = 7;
  localparam int HOST_STALL_CYCLES = 3000;
  localparam int SLOW_READS = 8;
  localparam int SLOW_ROW_CYCLE = 31;

  // Spacing of pipeline line WRITEs in one pipeline slice
  // With both buffers a line is staged while the one before it is on the bus, and on an open row the
  // WRITEs leave 6 and 7 cycles apart in turn. With one buffer a line is staged only after the last beat
  // of the one before it, and its four beats, its acceptance and the path to the port take it to about
  // 13. A run of RUN_LINES or more WRITEs may average at most LINE_SPACING_BAR cycles apart, between the two.
  localparam int RUN_LINES = 8;
  localparam int LINE_SPACING_BAR = 10;

  // Single requests behind a lone stream past its count
  // Each request comes the stream's count and RUN_ON_MARGIN cycles or more after the one before it was
  // served, so the stream's new slice is past its count. It comes RUN_ON_STEP cycles later each time within
  // RUN_ON_SPREAD, so requests meet the stream's lines and the refresh timer at many phases.
  localparam int RUN_ON_REQUESTS = 48;
  localparam int RUN_ON_MARGIN = 100;
  localparam int RUN_ON_STEP = 37;
  localparam int RUN_ON_SPREAD = 640;
  localparam int REQUEST_TIMEOUT = 5000;
  localparam int STREAM_LINES = 1000;

  // Staging of a single line write whose four words are queued at once, one beat a cycle and two cycles to
  // be accepted
  localparam int LINE_STAGING = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_run = 1'b0;

  always #5 clk = !clk;

  // Queue stand-ins
  logic [PQ_WIDTH-1:0] pq_mem [256];
  logic [WD_WIDTH-1:0] wd_mem [256];
  logic [HQ_WIDTH-1:0] hq_mem [256];
  logic [DQ_WIDTH-1:0] dq_mem [256];
  int pq_head = 0;
  int pq_tail = 0;
  int wd_head = 0;
  int wd_tail = 0;
  int hq_head = 0;
  int hq_tail = 0;
  int dq_head = 0;
  int dq_tail = 0;

  logic pq_rd_pop;
  logic wd_rd_pop;
  logic hq_rd_pop;
  logic dq_rd_pop;

  // Return FIFO stand-in
  logic rr_wr_push;
  logic [RR_WIDTH-1:0] rr_wr_data;
  logic [RR_POINTER_BITS-1:0] rr_wr_free;
  logic [RR_POINTER_BITS-1:0] rr_wr_ptr = '0;
  logic [RR_POINTER_BITS-1:0] rr_rd_ptr = '0;
  logic [RR_POINTER_BITS-1:0] rr_rd_ptr_crossing = '0;
  logic [RR_POINTER_BITS-1:0] rr_wr_rd_ptr_seen = '0;
  logic [RR_WIDTH-1:0] rr_mem [RR_DEPTH];

  assign rr_wr_free = RR_POINTER_BITS'(RR_DEPTH) - (rr_wr_ptr - rr_wr_rd_ptr_seen);

  // Registers
  logic acc_valid = 1'b0;
  logic acc_write = 1'b0;
  logic [7:0] acc_addr = '0;
  logic [31:0] acc_wdata = '0;
  logic [31:0] acc_rdata;
  logic mem_initialized;
  logic [CLEAR_COUNT_BITS-1:0] clears_done_gray;

  // PHY port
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
  logic dfi_rddata_valid = 1'b0;
  logic [63:0] dfi_rddata = '0;

  fbc_mem_side dut (
    .clk               (clk),
    .test_enable       (1'b0),
    .rst_n             (rst_n),
    .link_run          (link_run),
    .link_clear        (1'b0),
    .pq_rd_pop         (pq_rd_pop),
    .pq_rd_data        (pq_mem[pq_head % 256]),
    .pq_rd_empty       (pq_head == pq_tail),
    .wd_rd_pop         (wd_rd_pop),
    .wd_rd_data        (wd_mem[wd_head % 256]),
    .wd_rd_empty       (wd_head == wd_tail),
    .hq_rd_pop         (hq_rd_pop),
    .hq_rd_data        (hq_mem[hq_head % 256]),
    .hq_rd_empty       (hq_head == hq_tail),
    .dq_rd_pop         (dq_rd_pop),
    .dq_rd_data        (dq_mem[dq_head % 256]),
    .dq_rd_empty       (dq_head == dq_tail),
    .rr_wr_push        (rr_wr_push),
    .rr_wr_data        (rr_wr_data),
    .rr_wr_free        (rr_wr_free),
    .rr_wr_ptr         (rr_wr_ptr),
    .rr_wr_rd_ptr_seen (rr_wr_rd_ptr_seen),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .mem_initialized   (mem_initialized),
    .clears_done_gray  (clears_done_gray),
    .dfi_cke           (dfi_cke),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_ras_n         (dfi_ras_n),
    .dfi_cas_n         (dfi_cas_n),
    .dfi_we_n          (dfi_we_n),
    .dfi_bank          (dfi_bank),
    .dfi_address       (dfi_address),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_rddata        (dfi_rddata)
  );

  // Setting under test
  string setting_name = "";
  int slice_pipe = RESET_SLICE_PIPE;
  int slice_host = RESET_SLICE_HOST;
  int slice_disp = RESET_SLICE_DISP;
  int pipe_read_every = 0;
  logic pipe_writes = 1'b0;
  int slow_reads = 0;
  int host_period = 0;
  int host_stall_words = 0;
  int drain_period = 4;
  logic display_on = 1'b0;
  logic display_wanted = 1'b0;
  logic traffic_on = 1'b0;
  logic check_turn = 1'b0;
  logic check_idle = 1'b0;
  logic check_spacing = 1'b0;
  string run_on_stream = "";

  // Progress and figures of the setting
  longint cycle = 0;
  longint window_start = 0;
  logic setting_failed = 1'b0;
  logic judging = 1'b0;
  string setting_reason = "";
  int pipe_pushed = 0;
  int pipe_writes_pushed = 0;
  int pipe_issued = 0;
  int pipe_writes_issued = 0;
  int pipe_window_lines = 0;
  longint pipe_since = 0;
  int pipe_gap = 0;
  logic host_run_open = 1'b0;
  int host_slices_between = 0;
  int host_slices_most = 0;
  int host_words = 0;
  int host_lines_issued = 0;
  longint host_stall_start = 0;
  logic host_stalled = 1'b0;
  int host_taken_first_write = -1;
  int display_lines = 0;
  int display_issued = 0;
  int refreshes = 0;
  longint last_command = 0;
  int idle_longest = 0;
  int run_lines = 0;
  longint run_first = 0;
  longint run_last = 0;
  real worst_spacing = 0.0;
  int worst_run = 0;
  int runs_measured = 0;
  logic [63:0] pipe_expected [$];
  logic [63:0] host_expected [$];
  logic [63:0] display_expected [$];
  logic [63:0] line_words [logic [LINE_BITS-1:0]][4];
  logic [7:0] line_masks [logic [LINE_BITS-1:0]][4];
  int drain_phase = 0;
  logic request_open = 1'b0;
  string request_source = "";
  logic [LINE_BITS-1:0] request_line = '0;
  longint request_cycle = 0;
  int request_refreshes = 0;
  int request_count [string];
  int request_worst [string];
  int request_worst_refreshes [string];
  int request_over [string];

  // Device state
  logic bank_open [4];
  logic [11:0] bank_row [4];
  logic [63:0] read_words [$];
  longint read_due [$];
  logic [LINE_BITS-1:0] write_lines [$];
  logic [1:0] write_beats [$];
  logic phy_valid [PHY_DELAY];
  logic [63:0] phy_data [PHY_DELAY];

  // Word contents of memory and of written lines
  function automatic logic [63:0] memory_word(logic [LINE_BITS-1:0] line, int beat);
    logic [63:0] word;
    word = 64'({line, 2'(beat)});
    return (word * 64'h9E37_79B9_7F4A_7C15) ^ 64'h0123_4567_89AB_CDEF;
  endfunction

  function automatic logic [63:0] write_word(logic [LINE_BITS-1:0] line, int beat);
    return ~memory_word(line, beat) ^ 64'hA5A5_0000_0000_5A5A;
  endfunction

  task automatic fail(string reason);
    if (!setting_failed) begin
      setting_failed = 1'b1;
      setting_reason = judging ? reason : $sformatf("%s at cycle %0d", reason, cycle);
    end
  endtask

  // Keep the display queue full
  task automatic feed_display();
    if (dq_rd_pop && (dq_head != dq_tail)) begin
      dq_head <= dq_head + 1;
    end
    if (display_on && (dq_tail - dq_head < DQ_DEPTH)) begin
      dq_mem[dq_tail % 256] <= DISP_BASE + LINE_BITS'(display_lines);
      dq_tail <= dq_tail + 1;
      display_lines++;
    end
  endtask

  // Pipeline request n
  // The slow reads open a new row of bank 0 each. Later requests are reads when pipe_read_every divides
  // n + 1, and line writes otherwise.
  function automatic logic pipe_is_read(int n);
    if (n < slow_reads) begin
      return 1'b1;
    end
    if (pipe_read_every == 0) begin
      return 1'b0;
    end
    return ((n + 1) % pipe_read_every) == 0;
  endfunction

  // Feed the pipeline queue and write data
  task automatic feed_pipeline();
    logic [LINE_BITS-1:0] line;
    if (pq_rd_pop && (pq_head != pq_tail)) begin
      pq_head <= pq_head + 1;
    end
    if (wd_rd_pop && (wd_head != wd_tail)) begin
      wd_head <= wd_head + 1;
    end
    if (!traffic_on || (pq_tail - pq_head >= PQ_DEPTH) || (wd_tail - wd_head > WD_DEPTH - 4)) begin
      return;
    end
    if (!pipe_writes && !pipe_is_read(pipe_pushed)) begin
      return;
    end
    if (pipe_issued == pipe_pushed) begin
      pipe_since = cycle;
    end

    // Push a read, slow ones one row apart in bank 0
    if (pipe_is_read(pipe_pushed)) begin
      line = (pipe_pushed < slow_reads) ? PIPE_READ_BASE + LINE_BITS'(pipe_pushed * 512) :
             PIPE_READ_BASE + LINE_BITS'(pipe_pushed % 16384);
      pq_mem[pq_tail % 256] <= {PQ_READ, line};
      pq_tail <= pq_tail + 1;
      pipe_pushed++;
      return;
    end

    // Push a line write and its four words
    line = PIPE_WRITE_BASE + LINE_BITS'(pipe_writes_pushed % 32768);
    pq_mem[pq_tail % 256] <= {PQ_WRITE, line};
    pq_tail <= pq_tail + 1;
    for (int k = 0; k < 4; k++) begin
      wd_mem[(wd_tail + k) % 256] <= {8'hFF, write_word(line, k)};
      line_words[line][k] = write_word(line, k);
      line_masks[line][k] = 8'h00;
    end
    wd_tail <= wd_tail + 4;
    pipe_pushed++;
    pipe_writes_pushed++;
  endtask

  // Feed the host queue one word each host period
  task automatic feed_host();
    logic [LINE_BITS-1:0] line;
    int beat;
    if (hq_rd_pop && (hq_head != hq_tail)) begin
      hq_head <= hq_head + 1;
    end
    if (!traffic_on || (host_period == 0) || (hq_tail - hq_head >= HQ_DEPTH)) begin
      return;
    end

    // Stop after the stall word for the stall's length
    if ((host_stall_words != 0) && (host_words == host_stall_words)) begin
      if (!host_stalled) begin
        host_stalled = 1'b1;
        host_stall_start = cycle;
        $display("setting %s: host words stop after word %0d at cycle %0d", setting_name, host_words, cycle);
      end
      if (cycle - host_stall_start < HOST_STALL_CYCLES) begin
        return;
      end
    end
    if ((cycle % host_period) != 0) begin
      return;
    end
    line = HOST_BASE + LINE_BITS'((host_words / 4) % 32768);
    beat = host_words % 4;
    hq_mem[hq_tail % 256] <= {HQ_WRITE, beat == 3, line, 8'hFF, write_word(line, beat)};
    hq_tail <= hq_tail + 1;
    line_words[line][beat] = write_word(line, beat);
    line_masks[line][beat] = 8'h00;
    host_words++;
  endtask

  // Take words from the return FIFO and check each against its destination's next word
  task automatic drain_returns();
    if (rr_wr_push) begin
      if (rr_wr_free == '0) begin
        fail("push into a full return FIFO");
      end
      rr_mem[rr_wr_ptr % RR_DEPTH] <= rr_wr_data;
      rr_wr_ptr <= rr_wr_ptr + 1'b1;
    end
    rr_rd_ptr_crossing <= rr_rd_ptr;
    rr_wr_rd_ptr_seen <= rr_rd_ptr_crossing;
    drain_phase = (drain_phase + 1) % drain_period;
    if ((drain_phase != 0) && (rr_rd_ptr != rr_wr_ptr)) begin
      logic [RR_WIDTH-1:0] entry;
      entry = rr_mem[rr_rd_ptr % RR_DEPTH];
      rr_rd_ptr <= rr_rd_ptr + 1'b1;
      case (entry[65:64])
        DEST_PIPE: check_word("pipeline", pipe_expected, entry[63:0]);
        DEST_HOST: check_word("host", host_expected, entry[63:0]);
        DEST_DISP: check_word("display", display_expected, entry[63:0]);
        default: fail($sformatf("return word with destination %0d", entry[65:64]));
      endcase
    end
  endtask

  task automatic check_word(string source, ref logic [63:0] expected [$], input logic [63:0] word);
    if (expected.size() == 0) begin
      fail($sformatf("%s word %h returned with none awaited", source, word));
    end else begin
      if (expected[0] !== word) begin
        fail($sformatf("%s word %h returned where %h was read", source, word, expected[0]));
      end
      void'(expected.pop_front());
    end
  endtask

  // Note the lengths of pipeline runs of line WRITEs
  // A run ends at any column command of another source.
  task automatic end_run();
    if (check_spacing && (run_lines >= RUN_LINES) && (run_first >= window_start)) begin
      real spacing;
      spacing = real'(run_last - run_first) / real'(run_lines - 1);
      runs_measured++;
      if (spacing > worst_spacing) begin
        worst_spacing = spacing;
        worst_run = run_lines;
      end
    end
    run_lines = 0;
  endtask

  // Note the wait of a single request at its column command
  task automatic note_served();
    int wait_cycles;
    int refreshes_between;
    wait_cycles = int'(cycle - request_cycle);
    refreshes_between = refreshes - request_refreshes;
    request_open = 1'b0;
    request_count[request_source]++;
    if (wait_cycles > request_worst[request_source]) begin
      request_worst[request_source] = wait_cycles;
      request_worst_refreshes[request_source] = refreshes_between;
    end
    if (wait_cycles > request_bar(request_source)) begin
      request_over[request_source]++;
    end
    $display("setting %s: %s request %0d at cycle %0d reached the port after %0d cycles, refreshes in between: %0d",
      setting_name, request_source, request_count[request_source], request_cycle, wait_cycles, refreshes_between);
  endtask

  // Record a column command against its source
  // Host slices are counted as runs of host commands between two pipeline commands.
  task automatic note_column(logic write, logic [LINE_BITS-1:0] line);
    if (request_open && (line == request_line)) begin
      note_served();
    end
    if ((line >= PIPE_READ_BASE) && (line < HOST_BASE)) begin
      host_run_open = 1'b0;
      host_slices_between = 0;
      pipe_issued++;
      if (pipe_issued < pipe_pushed) begin
        pipe_since = cycle;
      end
      if (write) begin
        pipe_writes_issued++;
        if (cycle >= window_start) begin
          pipe_window_lines++;
        end
        if (run_lines == 0) begin
          run_first = cycle;
        end
        run_lines++;
        run_last = cycle;
      end else begin
        end_run();
        for (int k = 0; k < 4; k++) begin
          pipe_expected.push_back(memory_word(line, k));
        end
      end
    end else if ((line >= HOST_BASE) && (line < DISP_BASE)) begin
      end_run();
      if (!write) begin
        fail($sformatf("READ of host line %h, which was never read", line));
      end
      if (!host_run_open) begin
        host_slices_between++;
      end
      if ((cycle >= window_start) && (pipe_issued < pipe_pushed) && (host_slices_between > host_slices_most)) begin
        host_slices_most = host_slices_between;
      end
      host_run_open = 1'b1;
      if (host_lines_issued == 0) begin
        host_taken_first_write = hq_head;
      end
      host_lines_issued++;
    end else begin
      host_run_open = 1'b0;
      end_run();
      if (write) begin
        fail($sformatf("WRITE of display line %h", line));
      end
      display_issued++;
      for (int k = 0; k < 4; k++) begin
        display_expected.push_back(memory_word(line, k));
      end
    end
  endtask

  // Model the device and the PHY
  task automatic model_device();
    logic [3:0] command;
    int b;
    command = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n};
    b = dfi_bank;
    if (rst_n && dfi_cke && !dfi_cs_n && (command != CMD_NOP)) begin
      last_command = cycle;
      case (command)
        CMD_ACTIVE: begin
          bank_open[b] = 1'b1;
          bank_row[b] = dfi_address[11:0];
        end
        CMD_PRECHARGE: begin
          for (int k = 0; k < 4; k++) begin
            if (dfi_address[10] || (k == b)) begin
              bank_open[k] = 1'b0;
            end
          end
        end
        CMD_READ: begin
          logic [LINE_BITS-1:0] line;
          line = {bank_row[b][11:0], 2'(b), dfi_address[8:2]};
          if (!bank_open[b]) begin
            fail($sformatf("READ to closed bank %0d", b));
          end
          note_column(1'b0, line);
          for (int k = 0; k < 4; k++) begin
            read_words.push_back(memory_word(line, k));
            read_due.push_back(cycle + CAS + k);
          end
        end
        CMD_WRITE: begin
          logic [LINE_BITS-1:0] line;
          line = {bank_row[b][11:0], 2'(b), dfi_address[8:2]};
          if (!bank_open[b]) begin
            fail($sformatf("WRITE to closed bank %0d", b));
          end
          note_column(1'b1, line);
          for (int k = 0; k < 4; k++) begin
            write_lines.push_back(line);
            write_beats.push_back(2'(k));
          end
        end
        CMD_REFRESH: refreshes++;
        default: ;
      endcase
    end

    // Check write data against the words queued for the line
    if (dfi_wrdata_en) begin
      if (write_lines.size() == 0) begin
        fail("write data with no WRITE");
      end else begin
        logic [LINE_BITS-1:0] line;
        int beat;
        line = write_lines.pop_front();
        beat = write_beats.pop_front();
        if (!line_words.exists(line)) begin
          fail($sformatf("WRITE of line %h, which no source wrote", line));
        end else if ((dfi_wrdata !== line_words[line][beat]) || (dfi_wrdata_mask !== line_masks[line][beat])) begin
          fail($sformatf("line %h beat %0d written as %h mask %h", line, beat, dfi_wrdata, dfi_wrdata_mask));
        end
      end
    end

    // Drive read data back through the PHY delay
    for (int k = PHY_DELAY - 1; k > 0; k--) begin
      phy_valid[k] = phy_valid[k - 1];
      phy_data[k] = phy_data[k - 1];
    end
    phy_valid[0] = 1'b0;
    phy_data[0] = '0;
    if ((read_due.size() != 0) && (read_due[0] == cycle)) begin
      if (dfi_rddata_en !== 1'b1) begin
        fail("dfi_rddata_en low in a read data cycle");
      end
      void'(read_due.pop_front());
      phy_valid[0] = 1'b1;
      phy_data[0] = read_words.pop_front();
    end else if (dfi_rddata_en === 1'b1) begin
      fail("dfi_rddata_en high with no read data due");
    end
    dfi_rddata_valid <= phy_valid[PHY_DELAY - 1];
    dfi_rddata <= phy_valid[PHY_DELAY - 1] ? phy_data[PHY_DELAY - 1] : 64'hDEAD_BEEF_DEAD_BEEF;
  endtask

  // Measure waits in the window
  task automatic measure();
    if (cycle < window_start) begin
      return;
    end
    if (check_turn && (pipe_issued < pipe_pushed) && (int'(cycle - pipe_since) > pipe_gap)) begin
      pipe_gap = int'(cycle - pipe_since);
    end
    if (check_idle && (pipe_writes_issued < pipe_writes_pushed) && (int'(cycle - last_command) > idle_longest)) begin
      idle_longest = int'(cycle - last_command);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      feed_display();
      feed_pipeline();
      feed_host();
      drain_returns();
      model_device();
      measure();
    end
  end

  // Write one memory register
  task automatic register_write(logic [7:0] address, logic [31:0] value);
    @(negedge clk);
    acc_valid = 1'b1;
    acc_write = 1'b1;
    acc_addr = address;
    acc_wdata = value;
    @(negedge clk);
    acc_valid = 1'b0;
    acc_write = 1'b0;
  endtask

  // Clear the stand-ins and the device with the DUT in reset
  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    link_run = 1'b0;
    display_on = 1'b0;
    traffic_on = 1'b0;
    pq_head = 0;
    pq_tail = 0;
    wd_head = 0;
    wd_tail = 0;
    hq_head = 0;
    hq_tail = 0;
    dq_head = 0;
    dq_tail = 0;
    rr_wr_ptr = '0;
    rr_rd_ptr = '0;
    rr_rd_ptr_crossing = '0;
    rr_wr_rd_ptr_seen = '0;
    dfi_rddata_valid = 1'b0;
    drain_phase = 0;
    setting_failed = 1'b0;
    judging = 1'b0;
    setting_reason = "";
    window_start = 64'h7FFF_FFFF_FFFF_FFFF;
    pipe_pushed = 0;
    pipe_writes_pushed = 0;
    pipe_issued = 0;
    pipe_writes_issued = 0;
    pipe_window_lines = 0;
    pipe_gap = 0;
    host_run_open = 1'b0;
    host_slices_between = 0;
    host_slices_most = 0;
    host_words = 0;
    host_lines_issued = 0;
    host_stalled = 1'b0;
    host_taken_first_write = -1;
    display_lines = 0;
    display_issued = 0;
    refreshes = 0;
    idle_longest = 0;
    run_lines = 0;
    worst_spacing = 0.0;
    worst_run = 0;
    runs_measured = 0;
    request_open = 1'b0;
    request_count.delete();
    request_worst.delete();
    request_worst_refreshes.delete();
    request_over.delete();
    pipe_expected.delete();
    host_expected.delete();
    display_expected.delete();
    line_words.delete();
    line_masks.delete();
    read_words.delete();
    read_due.delete();
    write_lines.delete();
    write_beats.delete();
    for (int k = 0; k < 4; k++) begin
      bank_open[k] = 1'b0;
      bank_row[k] = '0;
    end
    for (int k = 0; k < PHY_DELAY; k++) begin
      phy_valid[k] = 1'b0;
      phy_data[k] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    link_run = 1'b1;
  endtask

  // Set up one setting by name
  task automatic choose(string name);
    setting_name = name;
    slice_pipe = RESET_SLICE_PIPE;
    slice_host = RESET_SLICE_HOST;
    slice_disp = RESET_SLICE_DISP;
    pipe_read_every = 0;
    pipe_writes = 1'b0;
    slow_reads = 0;
    host_period = 3;
    host_stall_words = 0;
    drain_period = 4;
    display_wanted = 1'b1;
    check_turn = 1'b0;
    check_idle = 1'b0;
    check_spacing = 1'b0;
    run_on_stream = "";
    case (name)
      "turn_reads": begin
        pipe_read_every = 1;
        check_turn = 1'b1;
      end
      "turn_third": begin
        pipe_read_every = 3;
        pipe_writes = 1'b1;
        check_turn = 1'b1;
      end
      "turn_reads_short": begin
        slice_pipe = 64;
        slice_host = 32;
        slice_disp = 96;
        pipe_read_every = 1;
        check_turn = 1'b1;
      end
      "turn_third_short": begin
        slice_pipe = 64;
        slice_host = 32;
        slice_disp = 96;
        pipe_read_every = 3;
        pipe_writes = 1'b1;
        check_turn = 1'b1;
      end
      "line_share": begin
        display_wanted = 1'b0;
        pipe_writes = 1'b1;
        host_period = 4;
        check_spacing = 1'b1;
      end
      "line_share_display": begin
        pipe_writes = 1'b1;
        host_period = 4;
        check_spacing = 1'b1;
      end
      "host_stall": begin
        slice_pipe = 8;
        slice_host = 12;
        slice_disp = 16;
        pipe_writes = 1'b1;
        display_wanted = 1'b0;
        slow_reads = SLOW_READS;
        host_period = 1;
        host_stall_words = HOST_STALL_WORDS;
        check_idle = 1'b1;
      end
      "run_on": begin
        display_wanted = 1'b0;
        pipe_writes = 1'b1;
        host_period = 0;
        run_on_stream = "pipeline";
      end
      "run_on_host": begin
        display_wanted = 1'b0;
        run_on_stream = "host";
      end
      default: fail($sformatf("no setting named %s", name));
    endcase
  endtask

  // Queue one request of a source that is otherwise idle
  task automatic send_request(string source);
    logic [LINE_BITS-1:0] line;
    if (source == "pipeline") begin
      line = PIPE_WRITE_BASE + LINE_BITS'(pipe_writes_pushed % 32768);
      pq_mem[pq_tail % 256] = {PQ_WRITE, line};
      pq_tail = pq_tail + 1;
      for (int k = 0; k < 4; k++) begin
        wd_mem[(wd_tail + k) % 256] = {8'hFF, write_word(line, k)};
        line_words[line][k] = write_word(line, k);
        line_masks[line][k] = 8'h00;
      end
      wd_tail = wd_tail + 4;
      pipe_pushed++;
      pipe_writes_pushed++;
    end else if (source == "host") begin
      line = HOST_BASE + LINE_BITS'((host_words / 4) % 32768);
      for (int k = 0; k < 4; k++) begin
        hq_mem[(hq_tail + k) % 256] = {HQ_WRITE, k == 3, line, 8'hFF, write_word(line, k)};
        line_words[line][k] = write_word(line, k);
        line_masks[line][k] = 8'h00;
      end
      hq_tail = hq_tail + 4;
      host_words += 4;
    end else begin
      line = DISP_BASE + LINE_BITS'(display_lines);
      dq_mem[dq_tail % 256] = line;
      dq_tail = dq_tail + 1;
      display_lines++;
    end
    request_source = source;
    request_line = line;
    request_cycle = cycle;
    request_refreshes = refreshes;
    request_open = 1'b1;
  endtask

  // Send single requests of the two other sources in turn behind the stream
  task automatic run_requests();
    int stream_slice;
    string others [2];
    stream_slice = (run_on_stream == "pipeline") ? slice_pipe : slice_host;
    if (run_on_stream == "pipeline") begin
      others = '{"host", "display"};
    end else begin
      others = '{"pipeline", "display"};
    end
    foreach (others[k]) begin
      request_count[others[k]] = 0;
      request_worst[others[k]] = 0;
      request_worst_refreshes[others[k]] = 0;
      request_over[others[k]] = 0;
    end
    window_start = cycle;
    $display("setting %s: lone %s stream, %0d single requests each of %s and %s", setting_name, run_on_stream,
      RUN_ON_REQUESTS, others[0], others[1]);
    for (int n = 0; (n < 2 * RUN_ON_REQUESTS) && !setting_failed; n++) begin
      repeat (stream_slice + RUN_ON_MARGIN + (n * RUN_ON_STEP) % RUN_ON_SPREAD) @(negedge clk);
      send_request(others[n % 2]);
      while (request_open && !setting_failed) begin
        @(negedge clk);
        if (cycle - request_cycle > REQUEST_TIMEOUT) begin
          fail($sformatf("%s request of cycle %0d not served in %0d cycles", request_source, request_cycle,
            REQUEST_TIMEOUT));
        end
      end
    end
  endtask

  // Bar of a single request behind a stream past its count
  // The stream's slice ends within LINE_FINISH + BOUNDARY_OVERRUN cycles of the request, and the request then
  // takes its own path to the port: its staging if it is a line write, a row change and the queue head. The
  // return FIFO is empty at each request, so no credit grace is counted. A line write that waits for a buffer
  // leaves owed refreshes to the idle bus, so a whole refresh run can fall in its wait. A display read stops
  // idle refreshes once it is seen, so only one refresh requested just before it can.
  function automatic int request_bar(string source);
    if (source == "display") begin
      return LINE_FINISH + BOUNDARY_OVERRUN + T_RP + T_RFC + T_RP + T_RCD + HEAD_TO_PORT;
    end
    return LINE_FINISH + BOUNDARY_OVERRUN + REFRESH_RUN + LINE_STAGING + T_RP + T_RCD + HEAD_TO_PORT;
  endfunction

  // Run one setting from reset
  task automatic run_setting(string name);
    reset_all();
    choose(name);
    for (int n = 0; (n < 300) && !mem_initialized; n++) begin
      @(negedge clk);
    end
    if (!mem_initialized) begin
      fail("memory not initialized 300 cycles after reset");
      return;
    end
    register_write(REG_SLICE_PIPE, slice_pipe);
    register_write(REG_SLICE_HOST, slice_host);
    register_write(REG_SLICE_DISP, slice_disp);

    // Slow every row change for the staging setting
    if (slow_reads != 0) begin
      register_write(REG_T_RAS, SLOW_ROW_CYCLE);
      register_write(REG_T_RC, SLOW_ROW_CYCLE);
    end
    $display("setting %s: slices %0d, %0d and %0d cycles", name, slice_pipe, slice_host, slice_disp);

    // Start all streams together and measure after the warm-up
    display_on = display_wanted;
    traffic_on = 1'b1;
    if (host_stall_words != 0) begin
      window_start = cycle;
      while (!setting_failed && (!host_stalled || (cycle - host_stall_start < HOST_STALL_CYCLES))) begin
        @(negedge clk);
        if (cycle > window_start + WINDOW_CYCLES) begin
          fail("host words never reached their stall");
        end
      end
    end else if (run_on_stream != "") begin
      run_requests();
    end else begin
      repeat (WARMUP_CYCLES) @(negedge clk);
      window_start = cycle;
      $display("setting %s: measuring from cycle %0d, %0d pipeline, %0d host and %0d display lines so far",
        name, cycle, pipe_issued, host_lines_issued, display_issued);
      repeat (WINDOW_CYCLES) @(negedge clk);
    end
    end_run();
  endtask

  // Judge the figures of the setting against their bars
  task automatic judge(string name);
    int turn_bar;
    int idle_bar;
    judging = 1'b1;

    // A pipeline request waits at most the two other slices, each with its line and burst overruns, the
    // wait at the choice, a run of refreshes, its own credit grace and its path to the port
    turn_bar = slice_host + slice_disp + 2 * (LINE_FINISH + BOUNDARY_OVERRUN) + CREDIT_GRACE + REFRESH_RUN
             + CREDIT_GRACE + T_RP + T_RCD + HEAD_TO_PORT;

    // While the host line stops, a host slice idles to its count and past it for the stage grace, and a
    // slow row change follows
    idle_bar = slice_host + CREDIT_GRACE + BOUNDARY_OVERRUN + SLOW_ROW_CYCLE + T_RP + T_RCD + HEAD_TO_PORT;

    if (check_turn) begin
      $display("setting %s: pipeline longest gap %0d cycles between commands, bar %0d, %0d pipeline, %0d host and %0d display lines, %0d refreshes",
        name, pipe_gap, turn_bar, pipe_issued, host_lines_issued, display_issued, refreshes);
      $display("setting %s: at most %0d host slices between two pipeline commands, bar 1", name, host_slices_most);
      if (pipe_gap > turn_bar) begin
        fail($sformatf("pipeline waited %0d cycles between commands, over the bar of %0d", pipe_gap, turn_bar));
      end

      // Allow one host slice between two pipeline commands
      // At these drain rates return space comes back well within the credit grace, so a waiting pipeline
      // read keeps its turn at every choice and is never passed over for a second host slice.
      if (host_slices_most > 1) begin
        fail($sformatf("%0d host slices ran while a pipeline request waited", host_slices_most));
      end
      if (pipe_issued < 100) begin
        fail($sformatf("only %0d pipeline commands to measure", pipe_issued));
      end
      if (host_lines_issued == 0) begin
        fail("no host line written, so no host slice came between");
      end
    end
    if (check_idle) begin
      $display("setting %s: longest stretch without a command %0d cycles while pipeline writes waited, bar %0d, %0d pipeline and %0d host lines",
        name, idle_longest, idle_bar, pipe_writes_issued, host_lines_issued);
      $display("setting %s: host words taken before its first line WRITE %0d, at least %0d wanted", name,
        host_taken_first_write, host_stall_words);
      if (idle_longest > idle_bar) begin
        fail($sformatf("bus idle for %0d cycles while pipeline writes waited, over the bar of %0d", idle_longest, idle_bar));
      end

      // Require the second host line staged before the first is written
      // Only then do both buffers hold host lines, which is the state under test.
      if (host_taken_first_write < 0) begin
        fail("no host line written, so the state under test went unconfirmed");
      end else if (host_taken_first_write < host_stall_words) begin
        fail($sformatf("the host's first line was written after %0d of its words were taken, so both buffers never held host lines",
          host_taken_first_write));
      end
    end
    if (run_on_stream != "") begin
      string others [2];
      int stream_lines;
      if (run_on_stream == "pipeline") begin
        others = '{"host", "display"};
        stream_lines = pipe_writes_issued;
      end else begin
        others = '{"pipeline", "display"};
        stream_lines = host_lines_issued;
      end
      $display("setting %s: %0d %s stream lines, %0d refreshes", name, stream_lines, run_on_stream, refreshes);
      foreach (others[k]) begin
        $display("setting %s: %s worst wait %0d cycles to the port, bar %0d, %0d requests, %0d over the bar, refreshes in the worst wait: %0d",
          name, others[k], request_worst[others[k]], request_bar(others[k]), request_count[others[k]],
          request_over[others[k]], request_worst_refreshes[others[k]]);
      end
      foreach (others[k]) begin
        if (request_count[others[k]] < RUN_ON_REQUESTS) begin
          fail($sformatf("only %0d of %0d %s requests served", request_count[others[k]], RUN_ON_REQUESTS,
            others[k]));
        end else if (request_worst[others[k]] > request_bar(others[k])) begin
          fail($sformatf("a %s request waited %0d cycles behind the %s stream, over the bar of %0d", others[k],
            request_worst[others[k]], run_on_stream, request_bar(others[k])));
        end
      end
      if (stream_lines < STREAM_LINES) begin
        fail($sformatf("only %0d %s stream lines, so the stream did not run on", stream_lines, run_on_stream));
      end
    end
    if (check_spacing) begin
      $display("setting %s: worst pipeline run of %0d line WRITEs averaged %.1f cycles apart, bar %0d, %0d runs, %0d pipeline lines and %0d host lines in the window",
        name, worst_run, worst_spacing, LINE_SPACING_BAR, runs_measured, pipe_window_lines, host_lines_issued);
      if (runs_measured < 10) begin
        fail($sformatf("only %0d pipeline runs of %0d lines to measure", runs_measured, RUN_LINES));
      end
      if (worst_spacing > real'(LINE_SPACING_BAR)) begin
        fail($sformatf("pipeline line WRITEs %.1f cycles apart in a run of %0d, over the bar of %0d",
          worst_spacing, worst_run, LINE_SPACING_BAR));
      end
    end
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL: setting %s, watchdog expired", setting_name);
    $fatal(1, "slice rules bench stopped by its watchdog");
  end

  initial begin
    string names [$];
    string only;
    int failures;
    string first_failure;
    failures = 0;
    first_failure = "";
    names = '{"turn_reads", "turn_third", "turn_reads_short", "turn_third_short", "line_share",
              "line_share_display", "host_stall", "run_on", "run_on_host"};
    if ($value$plusargs("setting=%s", only)) begin
      names = '{only};
    end
    foreach (names[n]) begin
      run_setting(names[n]);
      judge(names[n]);
      if (setting_failed) begin
        failures++;
        if (first_failure == "") begin
          first_failure = $sformatf("%s, %s", names[n], setting_reason);
        end
        $display("setting %s: fail, %s", names[n], setting_reason);
      end else begin
        $display("setting %s: pass", names[n]);
      end
    end
    if (failures != 0) begin
      $display("BENCH FAIL: setting %s (%0d of %0d settings failed)", first_failure, failures, names.size());
      $fatal(1, "slice rules bench failed");
    end
    $display("BENCH PASS: %0d settings", names.size());
    $finish;
  end

endmodule
