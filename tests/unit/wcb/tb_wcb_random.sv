// Combining buffer random ordering bench

`timescale 1ns / 1ps

module tb_wcb_random;
  import fbc_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;

  // DUT ports
  logic wr_valid, wr_ready;
  logic [25:3] wr_addr;
  logic [63:0] wr_data;
  logic [7:0] wr_be;
  logic [1:0] wr_held;
  logic rd_valid, rd_busy;
  logic [25:3] rd_addr;
  logic pq_push; logic [PQ_WIDTH-1:0] pq_data; logic pq_full;
  logic wd_push; logic [WD_WIDTH-1:0] wd_data; logic [4:0] wd_free;
  logic rsv_ok, rsv_take; logic [1:0] rsv_beat;
  logic flush_request; logic flush_busy, clear_pending, marker_room;
  logic mask_commit = 0; logic [63:0] mask_value = '1; logic clear_request = 0;
  logic [63:0] ref_mask = '1; logic [63:0] mem_mask = '1;
  int p_mask = 0; int p_clear = 0;
  bit seeded = 0;
  int masks_taken = 0, clears_taken = 0, room_waits = 0;
  logic want_mask = 0, want_clear = 0;
  localparam logic [7:0] CLEAR_BYTE = 8'hC5;

  fbc_wcb #(.WCB_LINES(32)) dut (
    .clk, .test_enable(1'b0), .rst_n,
    .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_be, .wr_held,
    .rd_valid, .rd_busy, .rd_addr, .rd_held(read_head_valid),
    .wr_run(1'b1), .link_lost(1'b0),
    .pq_push, .pq_data, .pq_full, .wd_push, .wd_data, .wd_free,
    .rsv_ok, .rsv_take, .rsv_beat,
    .mask_commit, .mask_value, .flush_request, .clear_request,
    .idle_limit(16'd24), .flush_busy, .clear_pending, .marker_room
  );

  // Settings
  int pool = 6;
  int cycles = 20000;
  int seed = 1;
  int p_write = 90;
  int p_read = 20;
  int p_pq = 30;
  int p_wd = 90;
  int p_rsv = 70;
  int errors = 0;

  // Write port model: head and skid
  logic [25:3] w_addr [2];
  logic [63:0] w_data [2];
  logic [7:0] w_be [2];
  int wcount = 0;
  assign wr_valid = wcount > 0;
  assign wr_addr = w_addr[0];
  assign wr_data = w_data[0];
  assign wr_be = w_be[0];
  assign wr_held = 2'(wcount);

  // Read port model after the changed fbc_pipe_in
  logic read_head_valid = 0;
  int read_ahead = 0;
  logic pipe_rd_ready = 0;
  logic rd_valid_q = 0;
  logic [25:3] rd_addr_q;
  assign rd_valid = rd_valid_q;
  assign rd_addr = rd_addr_q;

  // Reference image in acceptance order, and memory image from the queue
  logic [7:0] ref_mem [int][32];
  logic [7:0] mem_img [int][32];
  logic [7:0] snap [$][32];
  int snap_line [$];

  // Pushed queue entries waiting for their data
  int pend_kind [$];
  int pend_line [$];
  logic [WD_WIDTH-1:0] wdq [$];
  int pq_count = 0;
  int wd_count = 0;
  assign pq_full = pq_count >= PQ_DEPTH;
  assign wd_free = 5'(WD_DEPTH - wd_count);

  // Allocation order seen from outside
  int alloc [$];
  logic victim_taken = 0;

  int n_reads = 0, n_hits = 0, n_same = 0, n_victims = 0, n_writes = 0, n_stall = 0;
  bit stopping = 0;
  int cov [12];
  logic evicting_tag;

  // A clear sets every byte of every line, in acceptance order and in queue order
  function automatic void clear_image(ref logic [7:0] image [int][32]);
    foreach (image[l]) for (int k = 0; k < 32; k++) image[l][k] = CLEAR_BYTE;
  endfunction

  function automatic void ensure(input int line);
    if (!ref_mem.exists(line)) begin
      for (int k = 0; k < 32; k++) begin
        ref_mem[line][k] = 8'h00;
        mem_img[line][k] = 8'h00;
      end
    end
  endfunction

  task automatic process();
    logic [WD_WIDTH-1:0] w;
    forever begin
      if (pend_kind.size() == 0) break;
      if (pend_kind[0] == PQ_WRITE) begin
        if (wdq.size() < 4) break;
        ensure(pend_line[0]);
        for (int b = 0; b < 4; b++) begin
          w = wdq.pop_front();
          for (int y = 0; y < 8; y++) begin
            if (w[64 + y]) mem_img[pend_line[0]][8*b + y] = (mem_img[pend_line[0]][8*b + y] & ~mem_mask[8*y +: 8]) | (w[8*y +: 8] & mem_mask[8*y +: 8]);
          end
        end
      end else if (pend_kind[0] == PQ_MASK) begin
        if (wdq.size() < 1) break;
        w = wdq.pop_front();
        mem_mask = w[63:0];
      end else if (pend_kind[0] == PQ_CLEAR) begin
        clear_image(mem_img);
      end else if (pend_kind[0] == PQ_READ) begin
        ensure(pend_line[0]);
        if (snap_line[0] != pend_line[0]) begin
          $display("ERROR %0t read entry line %h, expected %h", $time, pend_line[0], snap_line[0]);
          errors++;
        end
        for (int k = 0; k < 32; k++) begin
          if (mem_img[pend_line[0]][k] !== snap[0][k]) begin
            $display("ERROR %0t read of line %h byte %0d sees %h, expected %h", $time, pend_line[0], k,
                     mem_img[pend_line[0]][k], snap[0][k]);
            errors++;
            break;
          end
        end
        void'(snap.pop_front());
        void'(snap_line.pop_front());
      end
      void'(pend_kind.pop_front());
      void'(pend_line.pop_front());
    end
  endtask

  // One cycle of the environment
  always @(posedge clk) if (rst_n) begin
    logic write_pop;
    logic read_pop;
    logic read_accept;
    logic new_write;
    logic [25:3] na;
    logic [63:0] nd;
    logic [7:0] nb;
    int wcount_next;
    logic head_next;
    int ahead_next;
    int line;

    // Seed this thread on its first cycle
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1;
    end

    // Checks on the buffer's internal state
    if (!$onehot0(dut.write_match)) begin $display("ERROR %0t write match not one-hot", $time); errors++; end
    if (!$onehot0(dut.read_match)) begin $display("ERROR %0t read match not one-hot", $time); errors++; end
    if (!$onehot0(dut.line_sealed)) begin $display("ERROR %0t two sealed lines", $time); errors++; end
    if (dut.evict_decide) begin
      if (!dut.line_open[dut.evict_choice]) begin
        $display("ERROR %0t eviction of line %0d that is not open", $time, dut.evict_choice); errors++;
      end
      if (!dut.read_evict && !dut.candidate_valid) begin
        n_victims++;
        if (alloc.size() == 0 || alloc[0] != dut.evict_choice) begin
          $display("ERROR %0t victim %0d is not the oldest line %0d", $time, dut.evict_choice,
                   alloc.size() ? alloc[0] : -1);
          errors++;
        end
        if (victim_taken) begin
          $display("ERROR %0t second victim for one stalled write", $time); errors++;
        end
        victim_taken <= 1;
      end
      foreach (alloc[k]) if (alloc[k] == dut.evict_choice) begin alloc.delete(k); break; end
    end
    if (dut.write_take && !dut.write_hit) alloc.push_back(dut.free_index);
    if (dut.write_take) victim_taken <= 0;
    if (dut.read_take) begin
      n_reads++;
      if (|dut.read_match) n_hits++;
      if (dut.read_same_line && wr_valid) n_same++;
    end
    if (wr_valid && !wr_ready) n_stall++;
    evicting_tag = 0;
    for (int k = 0; k < 32; k++) if (dut.line_evicting[k] && dut.line_tag[k] == rd_addr[25:5]) evicting_tag = 1;
    if (dut.read_take && |dut.read_match && dut.evict_decide && dut.evict_choice == dut.read_match_index) cov[0]++;
    if (dut.read_take && dut.read_same_line && wr_valid && |dut.read_match && !dut.free_any) cov[1]++;
    if (dut.read_take && dut.read_same_line && dut.write_take && |dut.read_match) cov[2]++;
    if (dut.read_take && |dut.read_match && dut.line_full[dut.read_match_index]) cov[3]++;
    if (dut.read_take && |dut.read_match && dut.line_flush[dut.read_match_index]) cov[4]++;
    if (dut.evict_decide && dut.read_evict && dut.victim_ok) cov[5]++;
    if (dut.read_take && !(|dut.read_match) && evicting_tag) cov[6]++;
    if (dut.read_take && |dut.read_match && dut.store_valid && dut.store_index == dut.read_match_index) cov[7]++;
    if (dut.read_busy && dut.read_evict && pq_full) cov[8]++;
    if (dut.read_busy && dut.read_evict && wd_free < dut.words_needed) cov[9]++;
    if (dut.read_take && dut.marker_stop) cov[10]++;
    if (dut.read_take && |dut.read_match && dut.evict_decide && dut.evict_choice != dut.read_match_index) cov[11]++;

    if ((dut.u_marker.request_mask || dut.u_marker.request_clear) && dut.u_marker.entry_valid[3] && !dut.u_marker.head_remove) begin
      $display("ERROR %0t marker request meets a full marker queue", $time); errors++;
    end
    if (verbose && (dut.u_marker.request_mask || dut.u_marker.request_clear))
      $display("NOTE %0t marker request mask %0b clear %0b held %0d assigned %0d pop %0b new_barrier %0d valid %b", $time, dut.u_marker.request_mask, dut.u_marker.request_clear, wr_held, dut.u_marker.assigned, dut.u_marker.write_pop, dut.u_marker.new_barrier, dut.u_marker.entry_valid);
    // Queue pushes and overflow
    if (pq_push) begin
      if (pq_count >= PQ_DEPTH) begin $display("ERROR %0t pipeline queue overflow", $time); errors++; end
      pend_kind.push_back(int'(pq_data[PQ_WIDTH-1 -: 2]));
      pend_line.push_back(int'(pq_data[LINE_BITS-1:0]));
    end
    if (wd_push) begin
      if (wd_count >= WD_DEPTH) begin $display("ERROR %0t write data overflow", $time); errors++; end
      wdq.push_back(wd_data);
    end
    process();
    pq_count = pq_count + (pq_push ? 1 : 0) - ((pq_count > 0 && $urandom_range(99) < p_pq) ? 1 : 0);
    wd_count = wd_count + (wd_push ? 1 : 0) - ((wd_count > 0 && $urandom_range(99) < p_wd) ? 1 : 0);
    rsv_ok <= $urandom_range(99) < p_rsv;
    flush_request <= !stopping && $urandom_range(999) < 3;
    if (stopping) flush_request <= $urandom_range(9) == 0;

    // Write port: pop, then accept a new write at the pins
    write_pop = wr_valid && wr_ready;
    if (write_pop) begin
      w_addr[0] <= w_addr[1]; w_data[0] <= w_data[1]; w_be[0] <= w_be[1];
    end
    wcount_next = wcount - (write_pop ? 1 : 0);
    new_write = !stopping && wcount_next < 2 && $urandom_range(99) < p_write;
    if (new_write) begin
      line = $urandom_range(pool - 1);
      na = {21'(line), 2'($urandom_range(3))};
      nd = {$urandom, $urandom};
      nb = 8'($urandom_range(255));
      if (nb == 0) nb = 8'hff;
      if (wcount_next == 0 || (wcount_next == 1 && !write_pop && wcount == 1) ) begin end
      if (wcount_next == 0) begin w_addr[0] <= na; w_data[0] <= nd; w_be[0] <= nb; end
      else begin w_addr[1] <= na; w_data[1] <= nd; w_be[1] <= nb; end
      ensure(line);
      for (int y = 0; y < 8; y++) if (nb[y]) ref_mem[line][8*na[4:3] + y] = (ref_mem[line][8*na[4:3] + y] & ~ref_mask[8*y +: 8]) | (nd[8*y +: 8] & ref_mask[8*y +: 8]);
      n_writes++;
      wcount_next++;
    end
    wcount <= wcount_next;
    if (mask_commit) begin ref_mask = mask_value; masks_taken++; end

    // Register writes: a mask commit or clear start waits while the marker queue has no room,
    // and the register block pulses it a cycle after the access
    if (!want_mask && !want_clear && !stopping) begin
      want_mask = $urandom_range(999) < p_mask;
      want_clear = !want_mask && $urandom_range(999) < p_clear;
    end
    if ((want_mask || want_clear) && !marker_room) room_waits++;
    mask_commit <= want_mask && marker_room;
    clear_request <= want_clear && marker_room;
    if (marker_room) begin want_mask = 0; want_clear = 0; end
    mask_value <= {$urandom, $urandom};

    // Read port, as in the changed fbc_pipe_in
    read_pop = rd_valid;
    read_accept = !stopping && pipe_rd_ready && $urandom_range(99) < p_read;
    head_next = read_head_valid;
    ahead_next = read_ahead;
    if (read_accept) begin
      head_next = 1;
      ahead_next = wcount_next;
      line = $urandom_range(pool - 1);
      rd_addr_q <= {21'(line), 2'($urandom_range(3))};
      ensure(line);
      snap.push_back(ref_mem[line]);
      snap_line.push_back(line);
    end else if (read_pop) begin
      head_next = 0;
    end else if (write_pop && read_ahead != 0) begin
      ahead_next = read_ahead - 1;
    end
    // A clear covers the writes and the read that the port holds when its request reaches the marker
    // queue, so it applies after the port has taken this edge's read
    if (clear_request) begin clear_image(ref_mem); clears_taken++; end

    read_head_valid <= head_next;
    read_ahead <= ahead_next;
    rd_valid_q <= head_next && ahead_next == 0;
    pipe_rd_ready <= !head_next && !rd_busy;
  end

  // Report progress
  bit verbose = 0;
  int cycle_count = 0;
  always @(posedge clk) begin
    cycle_count++;
    if (cycle_count % 5000 == 0)
      $display("wcb random: %0d cycles, %0d writes, %0d reads, %0d masks, %0d clears, %0d errors", cycle_count,
               n_writes, n_reads, masks_taken, clears_taken, errors);
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("pool=%d", pool));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("p_write=%d", p_write));
    void'($value$plusargs("p_read=%d", p_read));
    void'($value$plusargs("p_pq=%d", p_pq));
    void'($value$plusargs("p_wd=%d", p_wd));
    void'($value$plusargs("p_rsv=%d", p_rsv));
    void'($value$plusargs("p_mask=%d", p_mask));
    void'($value$plusargs("p_clear=%d", p_clear));
    $display("wcb random: seed %0d, %0d cycles, pool %0d lines, masks %0d and clears %0d per thousand cycles", seed,
             cycles, pool, p_mask, p_clear);
    for (int l = 0; l < pool; l++) ensure(l);
    rsv_ok = 1;
    flush_request = 0;
    w_addr[0] = '0; w_addr[1] = '0;
    rd_addr_q = '0;
    repeat (3) @(posedge clk);
    rst_n = 1;
    repeat (cycles) @(posedge clk);
    stopping = 1;
    repeat (3000) @(posedge clk);
    // Drain check
    p_pq = 100; p_wd = 100;
    repeat (200) @(posedge clk);
    process();
    if (wcount != 0 || |dut.line_open || pend_kind.size() != 0 || snap.size() != 0) begin
      $display("ERROR not drained: writes %0d open %h pending %0d reads %0d", wcount, dut.line_open,
               pend_kind.size(), snap.size());
      errors++;
    end
    foreach (ref_mem[l]) for (int k = 0; k < 32; k++) if (ref_mem[l][k] !== mem_img[l][k]) begin
      $display("ERROR final image line %h byte %0d %h expected %h", l, k, mem_img[l][k], ref_mem[l][k]);
      errors++;
      break;
    end
    if (mem_mask !== ref_mask) begin $display("ERROR final mask"); errors++; end
    $display("writes %0d reads %0d read hits %0d same-cycle same-line %0d victims %0d write stall cycles %0d",
             n_writes, n_reads, n_hits, n_same, n_victims, n_stall);
    $display("cases %p", cov);
    $display("markers: %0d masks and %0d clears taken, %0d cycles waiting for marker room", masks_taken, clears_taken,
             room_waits);
    if (errors) $fatal(1, "WCB RANDOM FAIL: seed %0d, %0d errors", seed, errors);
    $display("WCB RANDOM PASS: seed %0d, %0d writes and %0d reads checked", seed, n_writes, n_reads);
    $finish;
  end
endmodule
