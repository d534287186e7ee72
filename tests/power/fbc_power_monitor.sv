// Register bank and SRAM port activity

`timescale 1ns/1ps

module fbc_power_monitor;

  localparam int BANKS = 14;
  localparam int MAX_WORDS = 64;
  localparam int WCB_LINES = 32;
  localparam int SRAMS = 8;

  // Bank table
  localparam string BANK_NAME [BANKS] = '{
    "u_pipe_queue.storage", "u_write_data.storage", "u_host_queue.storage", "u_display_queue.storage",
    "u_read_return.storage", "u_mem_side.u_microcode.words", "u_wcb.line_tag", "u_wcb.line_mask",
    "u_wcb.u_marker.entry_value", "u_wcb.u_order.slot", "u_mem_side.u_merge_clear.line_data",
    "u_read_bufs.u_disp.u_drain.hold_data", "u_read_bufs.u_pipe.u_drain.hold_data",
    "u_read_bufs.u_host.u_drain.hold_data"
  };
  localparam bit BANK_MEMORY [BANKS] = '{0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0};
  localparam int BANK_WORDS [BANKS] = '{8, 16, 8, 4, 32, 64, 32, 32, 4, 32, 8, 4, 4, 4};
  localparam int BANK_BITS [BANKS] = '{23, 72, 95, 21, 66, 16, 21, 32, 64, 6, 64, 64, 64, 32};
  localparam string BANK_METHOD [BANKS] = '{
    "push", "push", "push", "push", "push", "write_enable", "new_tag", "write_here", "value_change",
    "load_or_shift", "fill_valid", "arrive", "arrive", "arrive"
  };

  localparam string SRAM_NAME [SRAMS] = '{
    "u_wcb.u_data_low", "u_wcb.u_data_high", "u_wcb.u_mask", "u_read_bufs.u_pipe.u_low",
    "u_read_bufs.u_pipe.u_high", "u_read_bufs.u_disp.u_low", "u_read_bufs.u_disp.u_high",
    "u_read_bufs.u_host.u_words"
  };

  // Counters
  longint core_cycles = 0;
  longint memory_cycles = 0;
  longint word_loads [BANKS][MAX_WORDS];
  longint any_loads [BANKS];
  longint port_selects [SRAMS][2];
  longint either_selects [SRAMS];

  logic [1:0] selects [SRAMS];

  initial begin
    if (kairouan_fbc_tb.dut.WCB_LINES != WCB_LINES) begin
      $fatal(1, "POWER the design has %0d combining lines, the monitor %0d", kairouan_fbc_tb.dut.WCB_LINES,
             WCB_LINES);
    end
    for (int b = 0; b < BANKS; b++) begin
      any_loads[b] = 0;
      for (int w = 0; w < MAX_WORDS; w++) word_loads[b][w] = 0;
    end
    for (int s = 0; s < SRAMS; s++) begin
      port_selects[s][0] = 0;
      port_selects[s][1] = 0;
      either_selects[s] = 0;
    end
  end

  // Add one cycle of one bank
  function automatic void count_bank(int bank, logic [MAX_WORDS-1:0] enables);
    for (int w = 0; w < BANK_WORDS[bank]; w++) begin
      if (enables[w] === 1'b1) word_loads[bank][w]++;
    end
    if (|(enables & ((MAX_WORDS'(1) << BANK_WORDS[bank]) - 1)) === 1'b1) any_loads[bank]++;
  endfunction

  // Decode a word index into a one-hot enable
  function automatic logic [MAX_WORDS-1:0] word_enable(logic enable, logic [5:0] index);
    return (enable === 1'b1) ? (MAX_WORDS'(1) << index) : '0;
  endfunction

  // Combining line enables
  logic [MAX_WORDS-1:0] tag_loads;
  logic [MAX_WORDS-1:0] mask_loads;
  logic [MAX_WORDS-1:0] slot_loads;

  for (genvar i = 0; i < WCB_LINES; i++) begin : g_line
    assign tag_loads[i] = kairouan_fbc_tb.dut.u_wcb.g_line[i].g_used.write_here &&
                          !kairouan_fbc_tb.dut.u_wcb.write_hit;
    assign mask_loads[i] = kairouan_fbc_tb.dut.u_wcb.g_line[i].g_used.write_here;
    assign slot_loads[i] = kairouan_fbc_tb.dut.u_wcb.u_order.g_slot[i].load ||
                           kairouan_fbc_tb.dut.u_wcb.u_order.shift[i];
  end
  assign tag_loads[MAX_WORDS-1:WCB_LINES] = '0;
  assign mask_loads[MAX_WORDS-1:WCB_LINES] = '0;
  assign slot_loads[MAX_WORDS-1:WCB_LINES] = '0;

  // Marker values seen at the last edge
  // The marker entries load from a next-value table with no enable of their own, so a change counts as a load.
  logic [63:0] marker_seen [4];
  bit marker_started = 0;

  // Sample the core domain
  always @(posedge kairouan_fbc_tb.dut.core_clk) begin
    logic [MAX_WORDS-1:0] marker_changes;

    core_cycles++;
    count_bank(0, word_enable(kairouan_fbc_tb.dut.u_pipe_queue.push,
                              6'(kairouan_fbc_tb.dut.u_pipe_queue.write_binary[2:0])));
    count_bank(1, word_enable(kairouan_fbc_tb.dut.u_write_data.push,
                              6'(kairouan_fbc_tb.dut.u_write_data.write_binary[3:0])));
    count_bank(2, word_enable(kairouan_fbc_tb.dut.u_host_queue.push,
                              6'(kairouan_fbc_tb.dut.u_host_queue.write_binary[2:0])));
    count_bank(3, word_enable(kairouan_fbc_tb.dut.u_display_queue.push,
                              6'(kairouan_fbc_tb.dut.u_display_queue.write_binary[1:0])));
    count_bank(6, tag_loads);
    count_bank(7, mask_loads);

    marker_changes = '0;
    for (int k = 0; k < 4; k++) begin
      if (marker_started && kairouan_fbc_tb.dut.u_wcb.u_marker.entry_value[k] !== marker_seen[k]) begin
        marker_changes[k] = 1'b1;
      end
      marker_seen[k] = kairouan_fbc_tb.dut.u_wcb.u_marker.entry_value[k];
    end
    marker_started = 1;
    count_bank(8, marker_changes);

    count_bank(9, slot_loads);
    count_bank(11, word_enable(kairouan_fbc_tb.dut.u_read_bufs.u_disp.u_drain.arrive,
                               6'(kairouan_fbc_tb.dut.u_read_bufs.u_disp.u_drain.hold_tail)));
    count_bank(12, word_enable(kairouan_fbc_tb.dut.u_read_bufs.u_pipe.u_drain.arrive,
                               6'(kairouan_fbc_tb.dut.u_read_bufs.u_pipe.u_drain.hold_tail)));
    count_bank(13, word_enable(kairouan_fbc_tb.dut.u_read_bufs.u_host.u_drain.arrive,
                               6'(kairouan_fbc_tb.dut.u_read_bufs.u_host.u_drain.hold_tail)));

    selects[0] = {kairouan_fbc_tb.dut.u_wcb.u_data_low.p1_enable, kairouan_fbc_tb.dut.u_wcb.u_data_low.p0_enable};
    selects[1] = {kairouan_fbc_tb.dut.u_wcb.u_data_high.p1_enable, kairouan_fbc_tb.dut.u_wcb.u_data_high.p0_enable};
    selects[2] = {kairouan_fbc_tb.dut.u_wcb.u_mask.p1_enable, kairouan_fbc_tb.dut.u_wcb.u_mask.p0_enable};
    selects[3] = {kairouan_fbc_tb.dut.u_read_bufs.u_pipe.u_low.p1_enable,
                  kairouan_fbc_tb.dut.u_read_bufs.u_pipe.u_low.p0_enable};
    selects[4] = {kairouan_fbc_tb.dut.u_read_bufs.u_pipe.u_high.p1_enable,
                  kairouan_fbc_tb.dut.u_read_bufs.u_pipe.u_high.p0_enable};
    selects[5] = {kairouan_fbc_tb.dut.u_read_bufs.u_disp.u_low.p1_enable,
                  kairouan_fbc_tb.dut.u_read_bufs.u_disp.u_low.p0_enable};
    selects[6] = {kairouan_fbc_tb.dut.u_read_bufs.u_disp.u_high.p1_enable,
                  kairouan_fbc_tb.dut.u_read_bufs.u_disp.u_high.p0_enable};
    selects[7] = {kairouan_fbc_tb.dut.u_read_bufs.u_host.u_words.p1_enable,
                  kairouan_fbc_tb.dut.u_read_bufs.u_host.u_words.p0_enable};
    for (int s = 0; s < SRAMS; s++) begin
      if (selects[s][0] === 1'b1) port_selects[s][0]++;
      if (selects[s][1] === 1'b1) port_selects[s][1]++;
      if (selects[s][0] === 1'b1 || selects[s][1] === 1'b1) either_selects[s]++;
    end
  end

  // Sample the memory domain
  always @(posedge kairouan_fbc_tb.dut.mem_clk) begin
    memory_cycles++;
    count_bank(4, word_enable(kairouan_fbc_tb.dut.u_read_return.push,
                              6'(kairouan_fbc_tb.dut.u_read_return.write_binary[4:0])));
    count_bank(5, word_enable(kairouan_fbc_tb.dut.u_mem_side.u_microcode.write_enable,
                              kairouan_fbc_tb.dut.u_mem_side.u_microcode.write_address));
    count_bank(10, word_enable(kairouan_fbc_tb.dut.u_mem_side.u_merge_clear.fill_valid,
                               6'({kairouan_fbc_tb.dut.u_mem_side.u_merge_clear.fill_buffer,
                                   kairouan_fbc_tb.dut.u_mem_side.u_merge_clear.fill_beat})));
  end

  // Share of cycles
  function automatic real percent(longint part, longint whole);
    return whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

  // Pad a name to a column
  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  // Print the tables
  final begin
    $display("POWER CYCLES core %0d memory %0d", core_cycles, memory_cycles);
    $display("POWER COLUMNS %s clock  words bits %s any_cycles any_pct min_pct mean_pct max_pct", pad("bank", 38),
             pad("enable", 13));
    for (int b = 0; b < BANKS; b++) begin
      longint cycles;
      longint least;
      longint most;
      longint total;

      cycles = BANK_MEMORY[b] ? memory_cycles : core_cycles;
      least = word_loads[b][0];
      most = 0;
      total = 0;
      for (int w = 0; w < BANK_WORDS[b]; w++) begin
        if (word_loads[b][w] < least) least = word_loads[b][w];
        if (word_loads[b][w] > most) most = word_loads[b][w];
        total += word_loads[b][w];
      end
      $display("POWER BANK %s %s %5d %4d %s %10d %7.4f %7.4f %8.4f %7.4f", pad(BANK_NAME[b], 38),
               BANK_MEMORY[b] ? "memory" : "core  ", BANK_WORDS[b], BANK_BITS[b], pad(BANK_METHOD[b], 13),
               any_loads[b], percent(any_loads[b], cycles), percent(least, cycles),
               percent(total, cycles) / BANK_WORDS[b], percent(most, cycles));
    end
    $display("POWER COLUMNS %s port0_cycles port0_pct port1_cycles port1_pct either_cycles either_pct",
             pad("sram", 38));
    for (int s = 0; s < SRAMS; s++) begin
      $display("POWER SRAM %s %12d %9.4f %12d %9.4f %13d %10.4f", pad(SRAM_NAME[s], 38), port_selects[s][0],
               percent(port_selects[s][0], core_cycles), port_selects[s][1],
               percent(port_selects[s][1], core_cycles), either_selects[s], percent(either_selects[s], core_cycles));
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < BANK_WORDS[b]; w++) begin
        $display("POWER WORD %s[%0d] %0d", BANK_NAME[b], w, word_loads[b][w]);
      end
    end
  end

endmodule

bind kairouan_fbc_tb fbc_power_monitor u_power_monitor ();
