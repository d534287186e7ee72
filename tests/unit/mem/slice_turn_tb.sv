// Slice turns at the memory side

`timescale 1ns / 1ps

module fbc_slice_turn_unit_tb;

  import fbc_pkg::*;

  // Slice counts written for every setting
  localparam int SLICE_PIPE_CYCLES = 64;
  localparam int SLICE_HOST_CYCLES = 32;
  localparam int SLICE_DISP_CYCLES = 96;

  // Device timing at the reset values of the timing registers
  localparam int CAS = 3;
  localparam int PHY_DELAY = 2;
  localparam int T_RP = 2;
  localparam int T_RCD = 2;

  // Bound on a waiting source
  // A source with a request gets a slice once a round. A round holds the three slice counts, each slice running
  // up to 20 cycles past its count to reach a burst boundary, and up to nine refreshes back to back,
  // T_RP + 9 x T_RFC = 65 cycles. In its own slice the head may wait the 12 grace cycles for return space,
  // then opens its row (T_RP and T_RCD) and reaches the port 4 cycles after it heads the command queue.
  localparam int BOUNDARY_OVERRUN = 20;
  localparam int REFRESH_RUN = 65;
  localparam int CREDIT_GRACE = 12;
  localparam int HEAD_TO_PORT = 4;
  localparam int ROUND = SLICE_PIPE_CYCLES + SLICE_HOST_CYCLES + SLICE_DISP_CYCLES + 3 * BOUNDARY_OVERRUN + REFRESH_RUN;
  localparam int TURN_BOUND = ROUND + CREDIT_GRACE + T_RP + T_RCD + HEAD_TO_PORT;

  // Traffic of one setting
  // The display stream runs alone for a while first, so that the return FIFO is busy when the pipeline and
  // host requests arrive. Pipeline reads sit at the head ahead of each write, so a write passes only once the
  // read in front of it has its turn.
  localparam int WARMUP_CYCLES = 300;
  localparam int PIPE_REQUESTS = 12;
  localparam int HOST_REQUESTS = 2;
  localparam int DRAIN_LIMIT = 600;
  localparam logic [LINE_BITS-1:0] PIPE_READ_BASE = 21'h010000;
  localparam logic [LINE_BITS-1:0] PIPE_WRITE_BASE = 21'h020000;
  localparam logic [LINE_BITS-1:0] HOST_READ_BASE = 21'h030000;
  localparam logic [LINE_BITS-1:0] DISP_BASE_LINE = 21'h100000;

  // Grid of display refill delays, display prefetch space in lines and return FIFO drain periods
  // Eight lines of space let the display alone fill the return FIFO, and one or two cycles of refill leave its
  // queue empty for a cycle after each grant, which is where a slice choice can pass over a read that waits.
  localparam int REFILLS [4] = '{1, 2, 3, 5};
  localparam int SPACES [3] = '{6, 8, 12};
  localparam int DRAINS [3] = '{4, 3, 2};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_run = 1'b0;
  logic link_clear = 1'b0;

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
  logic [PQ_WIDTH-1:0] pq_rd_data;
  logic pq_rd_empty;
  logic wd_rd_pop;
  logic [WD_WIDTH-1:0] wd_rd_data;
  logic wd_rd_empty;
  logic hq_rd_pop;
  logic [HQ_WIDTH-1:0] hq_rd_data;
  logic hq_rd_empty;
  logic dq_rd_pop;
  logic [DQ_WIDTH-1:0] dq_rd_data;
  logic dq_rd_empty;

  assign pq_rd_data = pq_mem[pq_head % 256];
  assign wd_rd_data = wd_mem[wd_head % 256];
  assign hq_rd_data = hq_mem[hq_head % 256];
  assign dq_rd_data = dq_mem[dq_head % 256];
  assign pq_rd_empty = (pq_head == pq_tail);
  assign wd_rd_empty = (wd_head == wd_tail);
  assign hq_rd_empty = (hq_head == hq_tail);
  assign dq_rd_empty = (dq_head == dq_tail);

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
    .link_clear        (link_clear),
    .pq_rd_pop         (pq_rd_pop),
    .pq_rd_data        (pq_rd_data),
    .pq_rd_empty       (pq_rd_empty),
    .wd_rd_pop         (wd_rd_pop),
    .wd_rd_data        (wd_rd_data),
    .wd_rd_empty       (wd_rd_empty),
    .hq_rd_pop         (hq_rd_pop),
    .hq_rd_data        (hq_rd_data),
    .hq_rd_empty       (hq_rd_empty),
    .dq_rd_pop         (dq_rd_pop),
    .dq_rd_data        (dq_rd_data),
    .dq_rd_empty       (dq_rd_empty),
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
  int refill = 1;
  int space = 8;
  int drain_period = 4;
  string setting_name = "";
  logic display_on = 1'b0;
  logic traffic_on = 1'b0;

  // Progress and verdict of the setting
  longint cycle = 0;
  logic setting_failed = 1'b0;
  string setting_reason = "";
  int pipe_pushed = 0;
  int pipe_issued = 0;
  int host_pushed = 0;
  int host_issued = 0;
  longint pipe_since = 0;
  longint host_since = 0;
  int pipe_longest = 0;
  int host_longest = 0;
  int display_lines = 0;
  int display_words = 0;
  int display_issued = 0;
  int refreshes = 0;
  logic [LINE_BITS-1:0] pipe_order [$];
  logic [LINE_BITS-1:0] host_order [$];
  logic [63:0] pipe_expected [$];
  logic [63:0] host_expected [$];
  logic [63:0] display_expected [$];
  longint display_due [$];
  int drain_phase = 0;

  // Device state
  logic bank_open [4];
  logic [11:0] bank_row [4];
  logic [63:0] read_words [$];
  longint read_due [$];
  logic [LINE_BITS-1:0] write_lines [$];
  logic [1:0] write_beats [$];
  logic phy_valid [PHY_DELAY];
  logic [63:0] phy_data [PHY_DELAY];

  // Word contents of memory and of pipeline writes
  function automatic logic [63:0] memory_word(logic [LINE_BITS-1:0] line, int beat);
    logic [63:0] word;
    word = 64'({line, 2'(beat)});
    return (word * 64'h9E37_79B9_7F4A_7C15) ^ 64'h0123_4567_89AB_CDEF;
  endfunction

  function automatic logic [63:0] write_word(logic [LINE_BITS-1:0] line, int beat);
    return ~memory_word(line, beat) ^ 64'hA5A5_0000_0000_5A5A;
  endfunction

  // Pipeline request n, a read ahead of every third entry's write
  function automatic logic pipe_is_write(int n);
    return (n % 3) == 2;
  endfunction

  function automatic logic [LINE_BITS-1:0] pipe_line_of(int n);
    return pipe_is_write(n) ? PIPE_WRITE_BASE + LINE_BITS'(n * 37) : PIPE_READ_BASE + LINE_BITS'(n * 133);
  endfunction

  task automatic fail(string reason);
    if (!setting_failed) begin
      setting_failed = 1'b1;
      setting_reason = $sformatf("%s at cycle %0d", reason, cycle);
    end
  endtask

  // Feed the display queue
  // The display holds a fixed number of lines of prefetch space. Each request takes one, and a line's space
  // comes back as a new request refill cycles after its last word leaves the return FIFO, so requests follow
  // the drain rather than filling the queue.
  task automatic feed_display();
    if (display_on && (display_due.size() != 0) && (display_due[0] <= cycle) && (dq_tail - dq_head < DQ_DEPTH)) begin
      logic [LINE_BITS-1:0] line;
      void'(display_due.pop_front());
      line = DISP_BASE_LINE + LINE_BITS'(display_lines);
      dq_mem[dq_tail % 256] <= line;
      dq_tail <= dq_tail + 1;
      for (int k = 0; k < 4; k++) begin
        display_expected.push_back(memory_word(line, k));
      end
      display_lines++;
    end
    if (dq_rd_pop && !dq_rd_empty) begin
      dq_head <= dq_head + 1;
    end
  endtask

  // Feed the pipeline and host queues
  task automatic feed_requests();
    if (pq_rd_pop && !pq_rd_empty) begin
      pq_head <= pq_head + 1;
    end
    if (wd_rd_pop && !wd_rd_empty) begin
      wd_head <= wd_head + 1;
    end
    if (hq_rd_pop && !hq_rd_empty) begin
      hq_head <= hq_head + 1;
    end
    if (!traffic_on) begin
      return;
    end

    // Push one pipeline entry a cycle while the queue has room
    if ((pipe_pushed < PIPE_REQUESTS) && (pq_tail - pq_head < PQ_DEPTH) && (wd_tail - wd_head <= WD_DEPTH - 4)) begin
      logic [LINE_BITS-1:0] line;
      line = pipe_line_of(pipe_pushed);
      if (pipe_is_write(pipe_pushed)) begin
        pq_mem[pq_tail % 256] <= {PQ_WRITE, line};
        for (int k = 0; k < 4; k++) begin
          wd_mem[(wd_tail + k) % 256] <= {8'hFF, write_word(line, k)};
        end
        wd_tail <= wd_tail + 4;
      end else begin
        pq_mem[pq_tail % 256] <= {PQ_READ, line};
        for (int k = 0; k < 4; k++) begin
          pipe_expected.push_back(memory_word(line, k));
        end
      end
      pq_tail <= pq_tail + 1;
      if (pipe_pushed == pipe_issued) begin
        pipe_since = cycle;
      end
      pipe_order.push_back(line);
      pipe_pushed++;
    end

    // Push the host reads
    if ((host_pushed < HOST_REQUESTS) && (hq_tail - hq_head < HQ_DEPTH)) begin
      logic [LINE_BITS-1:0] line;
      line = HOST_READ_BASE + LINE_BITS'(host_pushed * 291);
      hq_mem[hq_tail % 256] <= {HQ_READ, 1'b1, line, 8'h00, 64'd0};
      hq_tail <= hq_tail + 1;
      for (int k = 0; k < 4; k++) begin
        host_expected.push_back(memory_word(line, k));
      end
      if (host_pushed == host_issued) begin
        host_since = cycle;
      end
      host_order.push_back(line);
      host_pushed++;
    end
  endtask

  // Take words from the return FIFO and check each against its destination's next word
  // The FIFO drains in every cycle but one of each drain period, and its read pointer reaches the writer two
  // cycles later, as across the crossing.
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
        DEST_DISP: begin
          check_word("display", display_expected, entry[63:0]);
          display_words++;
          if (display_words % 4 == 0) begin
            display_due.push_back(cycle + refill);
          end
        end
        default: fail($sformatf("return word with destination %0d", entry[65:64]));
      endcase
    end
  endtask

  task automatic check_word(string source, ref logic [63:0] expected [$], input logic [63:0] word);
    if (expected.size() == 0) begin
      fail($sformatf("%s word %h returned with none awaited", source, word));
    end else if (expected[0] !== word) begin
      fail($sformatf("%s word %h returned where %h was read", source, word, expected[0]));
      void'(expected.pop_front());
    end else begin
      void'(expected.pop_front());
    end
  endtask

  // Record a column command against its source
  task automatic note_command(string kind, logic [LINE_BITS-1:0] line);
    if ((line >= PIPE_READ_BASE) && (line < HOST_READ_BASE)) begin
      if (pipe_order.size() == 0) begin
        fail($sformatf("pipeline %s of line %h with no request", kind, line));
      end else if (pipe_order[0] != line) begin
        fail($sformatf("pipeline %s of line %h where line %h was next", kind, line, pipe_order[0]));
      end else begin
        void'(pipe_order.pop_front());
      end
      pipe_issued++;
      pipe_since = cycle;
    end else if ((line >= HOST_READ_BASE) && (line < DISP_BASE_LINE)) begin
      if ((host_order.size() == 0) || (host_order[0] != line) || (kind != "READ")) begin
        fail($sformatf("host %s of line %h out of order", kind, line));
      end else begin
        void'(host_order.pop_front());
      end
      host_issued++;
      host_since = cycle;
    end else if (kind == "READ") begin
      display_issued++;
    end else begin
      fail($sformatf("WRITE of display line %h", line));
    end
  endtask

  // Model the device and the PHY
  task automatic model_device();
    logic [3:0] command;
    int b;
    command = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n};
    b = dfi_bank;
    if (rst_n && dfi_cke && !dfi_cs_n) begin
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
          note_command("READ", line);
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
          note_command("WRITE", line);
          for (int k = 0; k < 4; k++) begin
            write_lines.push_back(line);
            write_beats.push_back(2'(k));
          end
        end
        CMD_REFRESH: refreshes++;
        default: ;
      endcase
    end

    // Check write data in the WRITE cycle and the three after it
    if (dfi_wrdata_en) begin
      if (write_lines.size() == 0) begin
        fail("write data with no WRITE");
      end else begin
        logic [LINE_BITS-1:0] line;
        int beat;
        line = write_lines.pop_front();
        beat = write_beats.pop_front();
        if ((dfi_wrdata !== write_word(line, beat)) || (dfi_wrdata_mask !== 8'h00)) begin
          fail($sformatf("line %h beat %0d written as %h mask %h", line, beat, dfi_wrdata, dfi_wrdata_mask));
        end
      end
    end

    // Drive read data, framed by dfi_rddata_en, back through the PHY delay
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

  // Judge how long each source has waited for its next command
  task automatic judge_turns();
    int waited;
    if (pipe_issued < pipe_pushed) begin
      waited = int'(cycle - pipe_since);
      if (waited > pipe_longest) begin
        pipe_longest = waited;
      end
      if (waited > TURN_BOUND) begin
        fail($sformatf("pipeline waited over %0d cycles for its request %0d, %0d display READs meanwhile",
          TURN_BOUND, pipe_issued, display_issued));
      end
    end
    if (host_issued < host_pushed) begin
      waited = int'(cycle - host_since);
      if (waited > host_longest) begin
        host_longest = waited;
      end
      if (waited > TURN_BOUND) begin
        fail($sformatf("host waited over %0d cycles for its request %0d, %0d display READs meanwhile",
          TURN_BOUND, host_issued, display_issued));
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      feed_display();
      feed_requests();
      drain_returns();
      model_device();
      judge_turns();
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
    setting_reason = "";
    pipe_pushed = 0;
    pipe_issued = 0;
    host_pushed = 0;
    host_issued = 0;
    pipe_longest = 0;
    host_longest = 0;
    display_lines = 0;
    display_words = 0;
    display_issued = 0;
    refreshes = 0;
    pipe_order.delete();
    host_order.delete();
    pipe_expected.delete();
    host_expected.delete();
    display_expected.delete();
    display_due.delete();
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

  // Run one setting from reset
  task automatic run_setting();
    longint start;
    reset_all();
    for (int n = 0; (n < 300) && !mem_initialized; n++) begin
      @(negedge clk);
    end
    if (!mem_initialized) begin
      fail("memory not initialized 300 cycles after reset");
      return;
    end
    register_write(REG_SLICE_PIPE, SLICE_PIPE_CYCLES);
    register_write(REG_SLICE_HOST, SLICE_HOST_CYCLES);
    register_write(REG_SLICE_DISP, SLICE_DISP_CYCLES);

    // Start the display stream with its queue full
    display_on = 1'b1;
    for (int n = 0; n < space; n++) begin
      display_due.push_back(cycle);
    end
    repeat (WARMUP_CYCLES) @(negedge clk);
    if (display_issued == 0) begin
      fail("no display READ during the warm-up");
    end

    // Run the pipeline and host requests to their last returned word
    traffic_on = 1'b1;
    start = cycle;
    while (!setting_failed && ((pipe_issued < PIPE_REQUESTS) || (host_issued < HOST_REQUESTS) ||
                               (pipe_expected.size() != 0) || (host_expected.size() != 0))) begin
      @(negedge clk);
      if (cycle - start > (PIPE_REQUESTS + HOST_REQUESTS) * TURN_BOUND) begin
        fail("requests not done within one bound each");
      end
    end

    // Stop the display and let its reads return
    display_on = 1'b0;
    start = cycle;
    while (!setting_failed && ((display_expected.size() != 0) || (dq_head != dq_tail))) begin
      @(negedge clk);
      if (cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("%0d display words still awaited %0d cycles after the stream stopped",
          display_expected.size(), DRAIN_LIMIT));
      end
    end
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: setting %s, watchdog expired", setting_name);
    $fatal(1, "slice turn bench stopped by its watchdog");
  end

  initial begin
    int settings;
    int failures;
    string first_failure;
    settings = 0;
    failures = 0;
    first_failure = "";
    $display("slice turn: slices %0d, %0d and %0d cycles, a round of at most %0d cycles, a waiting source served within %0d",
      SLICE_PIPE_CYCLES, SLICE_HOST_CYCLES, SLICE_DISP_CYCLES, ROUND, TURN_BOUND);
    foreach (DRAINS[d]) begin
      foreach (SPACES[q]) begin
        foreach (REFILLS[r]) begin
          refill = REFILLS[r];
          space = SPACES[q];
          drain_period = DRAINS[d];
          setting_name = $sformatf("refill %0d space %0d drain %0d/%0d", refill, space, drain_period - 1, drain_period);
          run_setting();
          settings++;
          if (setting_failed) begin
            failures++;
            if (first_failure == "") begin
              first_failure = $sformatf("%s, %s", setting_name, setting_reason);
            end
            $display("setting %s: fail, %s", setting_name, setting_reason);
          end else begin
            $display("setting %s: pass, pipeline waited at most %0d cycles and host %0d, %0d display READs, %0d refreshes",
              setting_name, pipe_longest, host_longest, display_issued, refreshes);
          end
        end
      end
    end
    if (failures != 0) begin
      $display("BENCH FAIL: setting %s (%0d of %0d settings failed)", first_failure, failures, settings);
      $fatal(1, "slice turn bench failed");
    end
    $display("BENCH PASS: %0d settings", settings);
    $finish;
  end

endmodule
