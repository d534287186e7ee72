// SDRAM device model

`timescale 1ns/1ps

module fbc_tb_sdram
  import fbc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  bank,
  input  logic [12:0] address,
  input  logic        wrdata_en,
  input  logic [63:0] wrdata,
  input  logic [7:0]  wrdata_mask,
  input  logic        rddata_en,
  output logic        dq_drive,
  output logic [63:0] dq_data,
  output logic        initialized
);

  localparam longint LONG_AGO = -1_000_000;
  localparam int ROWS = 4096;

  // Timing limits in memory cycles, from the reset register values
  int t_rcd = 2;
  int t_rp = 2;
  int t_ras = 5;
  int t_wr = 2;
  int t_rfc = 7;
  int t_rrd = 2;
  int t_rc = 7;
  int t_mrd = 2;
  int cas_latency_expected = 3;
  int row_open_limit = 10000;
  int refresh_interval = DEFAULT_REFRESH_INTERVAL;
  int refresh_postpone = DEFAULT_REFRESH_POSTPONE;

  // Allow a forced precharge to wait for a masked line write to finish
  int row_open_margin = 20;

  // Allow a preempting refresh to wait for the burst in progress
  int refresh_latency = 64;

  // An interval below the lower bound may be shorter than a refresh itself, so the postponement limit is
  // not promised there and its check stands down
  bit debt_check = 1;

  // A run with +retention_scale=S checks a window of RETENTION_CYCLES / S cycles with the refresh
  // interval at its lower bound, and S is chosen so that the bound (4096 + postponed) x
  // interval + latency fits the window as it fits the full one.
  longint retention_window = RETENTION_CYCLES;

  bit enabled = 0;
  longint cycle = 0;

  // Initialization
  typedef enum int {POWER_DOWN, WAIT_PRECHARGE, WAIT_REFRESH, READY} init_state_t;
  init_state_t init_state = POWER_DOWN;
  int init_refreshes = 0;
  int cas_latency = 3;
  bit ever_powered = 0;
  int initializations = 0;

  // Banks
  bit active[4] = '{default: '0};
  bit [11:0] open_row[4] = '{default: '0};
  longint act_cycle[4] = '{LONG_AGO, LONG_AGO, LONG_AGO, LONG_AGO};
  longint pre_cycle[4] = '{LONG_AGO, LONG_AGO, LONG_AGO, LONG_AGO};
  longint read_cycle[4] = '{LONG_AGO, LONG_AGO, LONG_AGO, LONG_AGO};
  longint write_end[4] = '{LONG_AGO, LONG_AGO, LONG_AGO, LONG_AGO};
  bit open_reported[4] = '{default: '0};
  longint ref_cycle = LONG_AGO;
  longint mrs_cycle = LONG_AGO;
  longint column_cycle = LONG_AGO;

  // Bursts in progress
  int write_beats_left = 0;
  word_t write_word = '0;
  int write_bank = 0;
  longint write_command = 0;
  longint read_due[$];
  word_t read_word[$];

  // Refresh and retention
  longint last_refresh[ROWS] = '{default: '0};
  bit row_late[ROWS] = '{default: '0};
  bit [11:0] refresh_row = '0;
  longint debt_origin = 0;
  int debt_done = 0;
  int debt_carry = 0;
  bit debt_reported = 0;
  int debt_peak = 0;

  // Closest approach to each limit, and the longest open row
  longint closest[string];
  longint longest_open = 0;

  // Statistics
  longint busy_cycles = 0;
  longint busy_at[64] = '{default: '0};
  int count_act = 0;
  int count_read = 0;
  int count_write = 0;
  int count_precharge = 0;
  int count_refresh = 0;
  int x_reports = 0;

  // Lines written, in the order of their WRITE commands, while recording
  bit record_lines = 0;
  word_t written_lines[$];

  // Clear watch
  bit watch = 0;
  word_t watch_base = '0;
  int watch_width = 0;
  int watch_pitch = 0;
  int watch_height = 0;
  value_t watch_color = '0;
  longint watch_armed = 0;
  longint watch_first = 0;
  longint watch_last = 0;
  longint watch_busy_first = 0;
  longint watch_busy_last = 0;
  int watch_words = 0;

  initial begin
    initialized = 0;
    dq_drive = 0;
    dq_data = '0;
  end

  function automatic void arm_clear_watch(word_t base, int width, int pitch, int height, value_t color);
    watch = 1;
    watch_base = base;
    watch_width = width;
    watch_pitch = pitch;
    watch_height = height;
    watch_color = color;
    watch_armed = cycle;
    watch_words = 0;
  endfunction

  function automatic real clear_figure();
    if (watch_words == 0) return 0.0;
    return 100.0 * real'(watch_busy_last - watch_busy_first) / real'(watch_last - watch_first + 1);
  endfunction

  // Restart the refresh account after the interval or postponement changes
  function automatic void set_refresh(int interval, int postpone);
    int previous;
    previous = refresh_interval;
    debt_origin = cycle + ((previous > interval) ? previous : 0);
    debt_done = 0;
    debt_carry = refresh_postpone + 1;
    refresh_interval = interval;
    refresh_postpone = postpone;
  endfunction

  // Count every row as refreshed now, at the start of a scaled retention check
  function automatic void restart_retention();
    for (int r = 0; r < ROWS; r++) begin
      last_refresh[r] = cycle;
      row_late[r] = 0;
    end
  endfunction

  function automatic int refreshes_owed();
    longint due;
    if (init_state != READY || cycle <= debt_origin) return 0;
    due = (cycle - debt_origin) / refresh_interval;
    return int'(due) - debt_done;
  endfunction

  function automatic void observe(string limit, longint gap);
    if (gap < 0 || gap > 100000) return;
    if (!closest.exists(limit) || gap < closest[limit]) closest[limit] = gap;
  endfunction

  function automatic string closest_report();
    string text;
    text = "";
    foreach (closest[limit]) text = {text, $sformatf(" %s %0d", limit, closest[limit])};
    return text;
  endfunction

  function automatic void shared_timing(string name);
    observe("tRFC", cycle - ref_cycle);
    observe("tMRD", cycle - mrs_cycle);
    if (cycle - ref_cycle < t_rfc) begin
      fail($sformatf("%s %0d cycles after REF, tRFC is %0d", name, cycle - ref_cycle, t_rfc));
    end
    if (cycle - mrs_cycle < t_mrd) begin
      fail($sformatf("%s %0d cycles after MRS, tMRD is %0d", name, cycle - mrs_cycle, t_mrd));
    end
  endfunction

  function automatic void activate();
    int b;
    b = bank;
    shared_timing("ACT");
    if (init_state != READY) fail($sformatf("ACT to bank %0d before initialization", b));
    if (active[b]) fail($sformatf("ACT to bank %0d while row %h is open", b, open_row[b]));
    observe("tRP", cycle - pre_cycle[b]);
    observe("tRC", cycle - act_cycle[b]);
    if (cycle - pre_cycle[b] < t_rp) begin
      fail($sformatf("ACT to bank %0d %0d cycles after PRE, tRP is %0d", b, cycle - pre_cycle[b], t_rp));
    end
    if (cycle - act_cycle[b] < t_rc) begin
      fail($sformatf("ACT to bank %0d %0d cycles after ACT, tRC is %0d", b, cycle - act_cycle[b], t_rc));
    end
    if (cycle - ref_cycle < t_rc) begin
      fail($sformatf("ACT %0d cycles after REF, tRC is %0d", cycle - ref_cycle, t_rc));
    end
    for (int other = 0; other < 4; other++) begin
      if (other != b) observe("tRRD", cycle - act_cycle[other]);
      if (other != b && cycle - act_cycle[other] < t_rrd) begin
        fail($sformatf("ACT to bank %0d %0d cycles after ACT to bank %0d, tRRD is %0d",
                       b, cycle - act_cycle[other], other, t_rrd));
      end
    end
    if (address[12] !== 1'b0) fail("ACT with A12 set on a 4096-row part");
    active[b] = 1;
    open_row[b] = address[11:0];
    act_cycle[b] = cycle;
    open_reported[b] = 0;
    count_act++;
  endfunction

  function automatic void column(bit is_write);
    int b;
    word_t first;
    string name;
    b = bank;
    name = is_write ? "WRITE" : "READ";
    shared_timing(name);
    if (init_state != READY) fail($sformatf("%s before initialization", name));
    if (!active[b]) begin
      fail($sformatf("%s to idle bank %0d", name, b));
      return;
    end
    observe("tRCD", cycle - act_cycle[b]);
    if (cycle - act_cycle[b] < t_rcd) begin
      fail($sformatf("%s to bank %0d %0d cycles after ACT, tRCD is %0d", name, b, cycle - act_cycle[b], t_rcd));
    end
    if (cycle - column_cycle < 4) begin
      fail($sformatf("%s %0d cycles after the previous column command cuts a BL4 burst", name,
                     cycle - column_cycle));
    end
    if (address[10] !== 1'b0) fail($sformatf("%s with auto-precharge", name));
    if (address[12:11] !== 2'b00 || address[9] !== 1'b0) fail($sformatf("%s with upper column bits set", name));
    if (address[1:0] !== 2'b00) fail($sformatf("%s burst starts at column %h, not at a line", name, address[8:0]));
    column_cycle = cycle;
    first = sdram_word(open_row[b], bank, {address[8:2], 2'b00});
    if (is_write) begin
      if (read_due.size() != 0 && read_due[read_due.size() - 1] >= cycle) begin
        fail($sformatf("WRITE to bank %0d while read data is still due on the bus", b));
      end
      write_beats_left = 4;
      write_word = first;
      if (record_lines) written_lines.push_back(first);
      write_bank = b;
      write_command = cycle;
      count_write++;
    end else begin
      for (int i = 0; i < 4; i++) begin
        read_due.push_back(cycle + cas_latency + i);
        read_word.push_back(first + word_t'(i));
      end
      read_cycle[b] = cycle;
      count_read++;
    end
  endfunction

  function automatic void close_bank(int b);
    if (!active[b]) return;
    observe("tRAS", cycle - act_cycle[b]);
    observe("tWR", cycle - write_end[b]);
    if (cycle - act_cycle[b] > longest_open) longest_open = cycle - act_cycle[b];
    if (cycle - act_cycle[b] < t_ras) begin
      fail($sformatf("PRE to bank %0d %0d cycles after ACT, tRAS is %0d", b, cycle - act_cycle[b], t_ras));
    end
    if (write_beats_left > 0 && write_bank == b) fail($sformatf("PRE to bank %0d during its write burst", b));
    if (cycle - write_end[b] < t_wr) begin
      fail($sformatf("PRE to bank %0d %0d cycles after write data, tWR is %0d", b, cycle - write_end[b], t_wr));
    end
    if (cycle - read_cycle[b] < 4) fail($sformatf("PRE to bank %0d cuts its read burst", b));
    active[b] = 0;
    pre_cycle[b] = cycle;
  endfunction

  function automatic void precharge();
    shared_timing("PRE");
    if (address[10] === 1'b1) begin
      for (int b = 0; b < 4; b++) close_bank(b);
      if (init_state == WAIT_PRECHARGE) begin
        init_state = WAIT_REFRESH;
        init_refreshes = 0;
      end
    end else begin
      close_bank(bank);
    end
    count_precharge++;
  endfunction

  function automatic void refresh();
    longint gap;
    shared_timing("REF");
    if (init_state == WAIT_PRECHARGE) fail("REF before the initial precharge all");
    for (int b = 0; b < 4; b++) begin
      if (active[b]) fail($sformatf("REF while bank %0d is open", b));
      if (cycle - pre_cycle[b] < t_rp) begin
        fail($sformatf("REF %0d cycles after PRE to bank %0d, tRP is %0d", cycle - pre_cycle[b], b, t_rp));
      end
    end
    gap = cycle - last_refresh[refresh_row];
    if (gap > retention_window && !row_late[refresh_row]) begin
      fail($sformatf("row %h refreshed after %0d cycles, retention allows %0d", refresh_row, gap, retention_window));
    end
    last_refresh[refresh_row] = cycle;
    row_late[refresh_row] = 0;
    refresh_row++;
    ref_cycle = cycle;
    if (init_state == WAIT_REFRESH) init_refreshes++;
    if (init_state == READY) debt_done++;
    count_refresh++;
  endfunction

  function automatic void mode_register();
    shared_timing("MRS");
    for (int b = 0; b < 4; b++) begin
      if (active[b]) fail($sformatf("MRS while bank %0d is open", b));
      if (cycle - pre_cycle[b] < t_rp) fail("MRS inside tRP");
    end
    if (init_state == WAIT_PRECHARGE) fail("MRS before the initial precharge all");
    if (init_state == WAIT_REFRESH && init_refreshes < 8) begin
      fail($sformatf("MRS after %0d initialization refreshes, eight are required", init_refreshes));
    end
    if (address[2:0] !== 3'b010) fail($sformatf("mode register burst length field %b, expected 010", address[2:0]));
    if (address[3] !== 1'b0) fail("mode register sets interleaved bursts");
    if (address[6:4] !== 3'(cas_latency_expected)) begin
      fail($sformatf("mode register CAS latency %0d, register holds %0d", address[6:4], cas_latency_expected));
    end
    if (address[12:7] !== 6'b0 || bank !== 2'b00) fail($sformatf("mode register reserved bits %h", address));
    cas_latency = address[6:4];
    mrs_cycle = cycle;
    if (init_state != READY) begin
      init_state = READY;
      initialized = 1;
      initializations++;
      debt_origin = cycle;
      debt_done = 0;
      debt_carry = 0;
      debt_reported = 0;
    end
  endfunction

  function automatic void decode();
    case ({cs_n, ras_n, cas_n, we_n})
      4'b0111: ;
      4'b0011: activate();
      4'b0101: column(0);
      4'b0100: column(1);
      4'b0010: precharge();
      4'b0001: refresh();
      4'b0000: mode_register();
      default: fail($sformatf("unused SDRAM command %b", {cs_n, ras_n, cas_n, we_n}));
    endcase
  endfunction

  function automatic void power_down();
    if (init_state != POWER_DOWN) begin
      init_state = POWER_DOWN;
      initialized = 0;
      write_beats_left = 0;
      read_due.delete();
      read_word.delete();
    end
  endfunction

  function automatic void power_up();
    init_state = WAIT_PRECHARGE;
    if (!ever_powered) begin
      ever_powered = 1;
      for (int r = 0; r < ROWS; r++) last_refresh[r] = cycle;
    end
  endfunction

  // Move the data of this cycle and count bus use
  function automatic void data_phase();
    bit write_beat;
    bit read_beat;
    value_t old;
    longint start;
    write_beat = write_beats_left > 0;
    read_beat = read_due.size() != 0 && read_due[0] == cycle;
    if (write_beat) begin
      if (wrdata_en !== 1'b1) fail("dfi_wrdata_en low inside a write burst");
      old = device_peek(write_word);
      device[write_word] = merge(old, wrdata, ~wrdata_mask, ALL_ONES);
      if (watch && wrdata_mask == 8'h00 && wrdata == watch_color &&
          in_rectangle(write_word, watch_base, watch_width, watch_pitch, watch_height)) begin
        if (watch_words == 0) begin
          start = write_command;
          if (act_cycle[write_bank] > watch_armed && write_command - act_cycle[write_bank] < 60) begin
            start = act_cycle[write_bank];
          end
          watch_first = start;
          watch_busy_first = busy_at[(start - 1) % 64];
        end
        watch_words++;
        watch_last = cycle;
      end
      write_word++;
      write_beats_left--;
      if (write_beats_left == 0) write_end[write_bank] = cycle;
    end else if (wrdata_en === 1'b1) begin
      fail("dfi_wrdata_en high without a WRITE burst");
    end
    if (read_beat) begin
      if (rddata_en !== 1'b1) fail("dfi_rddata_en low while the device drives read data");
      dq_drive = 1;
      dq_data = device_peek(read_word[0]);
      void'(read_due.pop_front());
      void'(read_word.pop_front());
    end else begin
      if (rddata_en === 1'b1) fail("dfi_rddata_en high while the device drives nothing");
      dq_drive = 0;
      dq_data = 'x;
    end
    if (write_beat && read_beat) fail("read data and write data on the bus in one cycle");
    if (write_beat || read_beat) busy_cycles++;
    busy_at[cycle % 64] = busy_cycles;
    if (watch && watch_words != 0 && watch_last == cycle) watch_busy_last = busy_cycles;
  endfunction

  function automatic void periodic_checks();
    int owed;
    for (int b = 0; b < 4; b++) begin
      if (active[b] && !open_reported[b] && cycle - act_cycle[b] > row_open_limit + row_open_margin) begin
        fail($sformatf("bank %0d row %h open for %0d cycles, the limit is %0d", b, open_row[b],
                       cycle - act_cycle[b], row_open_limit));
        open_reported[b] = 1;
      end
    end
    if (ever_powered && !row_late[refresh_row] && cycle - last_refresh[refresh_row] > retention_window) begin
      fail($sformatf("row %h not refreshed for %0d cycles, retention allows %0d", refresh_row,
                     cycle - last_refresh[refresh_row], retention_window));
      row_late[refresh_row] = 1;
    end
    if (init_state == READY && cycle > debt_origin + refresh_latency) begin
      owed = int'((cycle - debt_origin - refresh_latency) / refresh_interval) - debt_done;
      if (owed > debt_peak) debt_peak = owed;
      if (debt_check && !debt_reported && owed > refresh_postpone + 1 + debt_carry) begin
        fail($sformatf("%0d refreshes owed, at most %0d may be postponed", owed, refresh_postpone));
        debt_reported = 1;
      end
    end
  endfunction

  function automatic void final_checks();
    for (int r = 0; r < ROWS; r++) begin
      if (ever_powered && !row_late[r] && cycle - last_refresh[r] > retention_window) begin
        fail($sformatf("row %h not refreshed for %0d cycles at the end, retention allows %0d", r,
                       cycle - last_refresh[r], retention_window));
        break;
      end
    end
  endfunction

  // Sample the port in the middle of each memory cycle
  always @(negedge clk) begin
    cycle++;
    if (enabled) begin
      if ($isunknown({cke, cs_n, ras_n, cas_n, we_n, wrdata_en, rddata_en}) && x_reports < 5) begin
        fail("unknown value on a DFI control output");
        x_reports++;
      end
      if (cke !== 1'b1) begin
        power_down();
        if (cs_n !== 1'b1) fail("command driven while dfi_cke is low");
      end else begin
        if (init_state == POWER_DOWN) power_up();
        if (cs_n === 1'b0) decode();
        data_phase();
        periodic_checks();
      end
    end
  end

endmodule
