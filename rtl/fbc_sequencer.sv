// Memory sequencer

module fbc_sequencer
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_run,

  input  logic                 enq_valid,
  input  logic [1:0]           enq_type,
  input  logic [LINE_BITS-1:0] enq_line,
  input  logic [1:0]           enq_dest,
  input  logic                 enq_buffer,
  input  logic                 enq_color,
  input  logic [3:0]           enq_skip,
  output logic                 enq_ready,
  output logic                 queue_empty,
  output logic                 queue_has_color,

  input  logic                 refresh_request,
  output logic                 refresh_done,
  output logic                 initialized,

  input  logic [3:0]           t_rcd,
  input  logic [3:0]           t_rp,
  input  logic [4:0]           t_ras,
  input  logic [3:0]           t_wr,
  input  logic [4:0]           t_rfc,
  input  logic [3:0]           t_rrd,
  input  logic [4:0]           t_rc,
  input  logic [3:0]           t_mrd,
  input  logic [1:0]           cas_latency,
  input  logic [15:0]          row_open_limit,
  output logic [1:0]           active_cas_latency,

  output logic [3:0]           microcode_group,
  input  logic [63:0]          microcode_words,
  input  logic                 microcode_taken,

  input  logic [1:0]           buffer_merged,

  output logic                 command_valid,
  output logic [3:0]           command,
  output logic [1:0]           command_bank,
  output logic [12:0]          command_address,
  output logic                 command_write,
  output logic                 command_buffer,
  output logic                 command_color,
  output logic [3:0]           command_skip,

  output logic                 read_issue,
  output logic                 read_merge,
  output logic                 read_credit,
  output logic [1:0]           read_dest,
  output logic                 read_buffer,
  output logic                 read_done
);

  localparam int ENTRIES = 4;

  localparam logic [1:0] CYCLE_READ = 2'd0;
  localparam logic [1:0] CYCLE_SYSTEM = 2'd3;

  localparam logic [1:0] VARIATION_HIT = 2'd0;
  localparam logic [1:0] VARIATION_CLOSED = 2'd1;
  localparam logic [1:0] VARIATION_CONFLICT = 2'd2;
  localparam logic [1:0] SYSTEM_REFRESH = 2'd0;
  localparam logic [1:0] SYSTEM_INIT = 2'd1;

  localparam logic [1:0] ADDRESS_ROW = 2'd1;
  localparam logic [1:0] ADDRESS_COLUMN = 2'd2;
  localparam logic [1:0] ADDRESS_MODE = 2'd3;

  // Command queue, entry 0 at the head
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_conflict;
  logic [ENTRIES-1:0] entry_color;
  logic [ENTRIES-1:0][1:0] entry_type;
  logic [ENTRIES-1:0][1:0] entry_bank;
  logic [ENTRIES-1:0][1:0] entry_dest;
  logic [ENTRIES-1:0] entry_buffer;
  logic [ENTRIES-1:0][1:0] entry_step;
  logic [ENTRIES-1:0][ROW_BITS-1:0] entry_row;
  logic [ENTRIES-1:0][6:0] entry_column;
  logic [ENTRIES-1:0][3:0] entry_skip;
  logic [2:0] entry_count;
  logic [2:0] entry_count_next;
  logic [2:0] tail;

  logic [ENTRIES-1:0] hit_now;
  logic [ENTRIES-1:0] conflict_now;
  logic [1:0] enq_bank;
  logic [ROW_BITS-1:0] enq_row;
  logic enq_hit;
  logic enq_conflict;

  // System sequence and microword
  logic system_active;
  logic [1:0] system_variation;
  logic [1:0] system_step;
  logic [3:0] repeat_count;
  logic [3:0][15:0] word_group;
  logic [3:0] word_context;
  logic word_fetched;
  logic [3:0] fetch_context;
  logic word_valid;
  logic [1:0] variation;
  logic [15:0] word;
  logic [3:0] word_command;
  logic [1:0] word_source;
  logic word_all;
  logic word_wait;
  logic word_merge;
  logic word_done;
  logic [1:0] word_next;
  logic [3:0] word_repeat;
  logic word_activate;
  logic word_precharge;
  logic word_read;
  logic word_write;
  logic word_refresh;
  logic word_mode;
  logic advance;

  // Bank state
  logic [3:0] bank_open;
  logic [3:0][ROW_BITS-1:0] bank_row;
  logic [3:0] activate_ready;
  logic [3:0] precharge_ready;
  logic [3:0] column_ready;
  logic [3:0] row_expired;
  logic [3:0] closing;
  logic precharge_all_ready;
  logic idle_ready;
  logic activate_spacing_ready;
  logic command_ready;
  logic read_ready;
  logic write_ready;

  // Decision
  logic [1:0] head_bank;
  logic head_in_cycle;
  logic head_column_ok;
  logic head_ok;
  logic head_command;
  logic head_go;
  logic system_ok;
  logic system_command;
  logic system_go;
  logic system_start;
  logic [3:0] close_candidate;
  logic close_go;
  logic [1:0] close_bank;
  logic look_ahead_enable;
  logic [ENTRIES-1:0] same_bank_before;
  logic [ENTRIES-1:0] ahead_activate;
  logic [ENTRIES-1:0] ahead_precharge;
  logic [ENTRIES-1:0] ahead_go;
  logic select_system;
  logic select_close;
  logic select_head;
  logic ahead_any;
  logic [1:0] ahead_index;
  logic issue;
  logic pop;
  logic step_update;

  logic [3:0] activate;
  logic [3:0] precharge;
  logic [3:0] column;
  logic [ROW_BITS-1:0] activate_row;
  logic bus_read;
  logic bus_write;
  logic bus_refresh;
  logic bus_mode;
  logic [12:0] mode_value;
  logic [12:0] head_address;
  logic [3:0] next_command;
  logic [1:0] next_bank;
  logic [12:0] next_address;

  // Translate the enqueued line
  assign enq_bank = enq_line[8:7];
  assign enq_row = enq_line[LINE_BITS-1:9];

  // Compare every entry with the open-row table
  // The flags are registered, so an ACT, PRE or REF shows in them two cycles later.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit_now[i] = bank_open[entry_bank[i]] && (bank_row[entry_bank[i]] == entry_row[i]);
      conflict_now[i] = bank_open[entry_bank[i]] && (bank_row[entry_bank[i]] != entry_row[i]);
    end
  end

  assign enq_hit = bank_open[enq_bank] && (bank_row[enq_bank] == enq_row);
  assign enq_conflict = bank_open[enq_bank] && (bank_row[enq_bank] != enq_row);

  // Fetch the microwords of the current step
  // A ring read of the store takes the fetch port for a cycle, and the head waits.
  assign fetch_context = system_active ? {CYCLE_SYSTEM, system_step} : {entry_type[0], entry_step[0]};
  assign microcode_group = fetch_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_group <= '0;
      word_context <= '0;
      word_fetched <= 1'b0;
    end else begin
      word_group <= microcode_words;
      word_context <= fetch_context;
      word_fetched <= !microcode_taken;
    end
  end

  // Pick the variation
  always_comb begin
    if (system_active) begin
      variation = system_variation;
    end else if (entry_hit[0]) begin
      variation = VARIATION_HIT;
    end else if (entry_conflict[0]) begin
      variation = VARIATION_CONFLICT;
    end else begin
      variation = VARIATION_CLOSED;
    end
  end

  assign word_valid = word_fetched && (word_context == fetch_context);
  assign word = word_group[variation];
  assign word_command = word[3:0];
  assign word_source = word[5:4];
  assign word_all = word[6];
  assign word_wait = word[7];
  assign word_merge = word[8];
  assign word_done = word[9];
  assign word_next = word[11:10];
  assign word_repeat = word[15:12];

  assign word_activate = (word_command == CMD_ACTIVE);
  assign word_precharge = (word_command == CMD_PRECHARGE);
  assign word_read = (word_command == CMD_READ);
  assign word_write = (word_command == CMD_WRITE);
  assign word_refresh = (word_command == CMD_REFRESH);
  assign word_mode = (word_command == CMD_MODE);
  assign advance = (repeat_count == word_repeat);

  fbc_seq_banks u_banks (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .t_rcd                  (t_rcd),
    .t_rp                   (t_rp),
    .t_ras                  (t_ras),
    .t_wr                   (t_wr),
    .t_rfc                  (t_rfc),
    .t_rrd                  (t_rrd),
    .t_rc                   (t_rc),
    .t_mrd                  (t_mrd),
    .row_open_limit         (row_open_limit),
    .cas_latency            (active_cas_latency),
    .activate               (activate),
    .precharge              (precharge),
    .column                 (column),
    .activate_row           (activate_row),
    .read                   (bus_read),
    .write                  (bus_write),
    .refresh                (bus_refresh),
    .mode_set               (bus_mode),
    .bank_open              (bank_open),
    .bank_row               (bank_row),
    .activate_ready         (activate_ready),
    .precharge_ready        (precharge_ready),
    .column_ready           (column_ready),
    .row_expired            (row_expired),
    .precharge_all_ready    (precharge_all_ready),
    .idle_ready             (idle_ready),
    .activate_spacing_ready (activate_spacing_ready),
    .command_ready          (command_ready),
    .read_ready             (read_ready),
    .write_ready            (write_ready)
  );

  assign closing = row_expired & bank_open;

  // Decide for the head from its microword
  // A head between its READ and WRITE keeps its row against refresh and the row-open timer.
  assign head_bank = entry_bank[0];
  assign head_in_cycle = entry_valid[0] && (entry_step[0] != 2'd0);
  assign head_column_ok = entry_hit[0] && column_ready[head_bank] && (!closing[head_bank] || head_in_cycle);
  assign head_command = word_activate || word_precharge || word_read || word_write;

  always_comb begin
    if (word_activate) begin
      head_ok = activate_ready[head_bank] && activate_spacing_ready;
    end else if (word_precharge) begin
      head_ok = word_all ? precharge_all_ready : precharge_ready[head_bank];
    end else if (word_read) begin
      head_ok = head_column_ok && read_ready;
    end else if (word_write) begin
      head_ok = head_column_ok && write_ready && (!word_wait || buffer_merged[entry_buffer[0]]);
    end else begin
      head_ok = 1'b1;
    end
  end

  assign head_go = !system_active && link_run && entry_valid[0] && word_valid && !(refresh_request && !head_in_cycle) && head_ok && (command_ready || !head_command);

  // Decide for the system sequence
  assign system_command = word_precharge || word_refresh || word_mode;

  always_comb begin
    if (word_precharge) begin
      system_ok = precharge_all_ready;
    end else if (word_refresh || word_mode) begin
      system_ok = idle_ready;
    end else begin
      system_ok = 1'b1;
    end
  end

  assign system_go = system_active && word_valid && system_ok && (command_ready || !system_command);
  assign system_start = !system_active && refresh_request && !head_in_cycle;

  // Close rows open too long
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      close_candidate[b] = closing[b] && precharge_ready[b] && !(head_in_cycle && (head_bank == 2'(b)));
    end
    close_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (close_candidate[b]) begin
        close_bank = 2'(b);
      end
    end
  end

  assign close_go = !system_active && (close_candidate != '0) && command_ready;

  // Open rows ahead for entries behind the head
  // An entry whose bank an earlier entry uses waits, so a row is never closed under an earlier request.
  assign look_ahead_enable = !system_active && link_run && !refresh_request && command_ready;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      same_bank_before[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (entry_valid[j] && (entry_bank[j] == entry_bank[i])) begin
          same_bank_before[i] = 1'b1;
        end
      end
      ahead_activate[i] = !entry_hit[i] && !entry_conflict[i] && activate_ready[entry_bank[i]] && activate_spacing_ready;
      ahead_precharge[i] = entry_conflict[i] && precharge_ready[entry_bank[i]];
      ahead_go[i] = (i != 0) && look_ahead_enable && entry_valid[i] && !same_bank_before[i] && !closing[entry_bank[i]] && (ahead_activate[i] || ahead_precharge[i]);
    end
  end

  // Select one command
  assign select_system = system_go;
  assign select_close = !select_system && close_go;
  assign select_head = !select_system && !select_close && head_go;

  always_comb begin
    ahead_any = 1'b0;
    ahead_index = 2'd1;
    for (int i = 1; i < ENTRIES; i++) begin
      if (ahead_go[i] && !ahead_any && !select_system && !select_close && !select_head) begin
        ahead_any = 1'b1;
        ahead_index = 2'(i);
      end
    end
  end

  assign issue = (select_system && system_command) || select_close || (select_head && head_command) || ahead_any;
  assign pop = select_head && advance && word_done;
  assign step_update = select_head && advance && !word_done;

  // Drive the bank timers
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      activate[b] = (select_head && word_activate && (head_bank == 2'(b))) || (ahead_any && ahead_activate[ahead_index] && (entry_bank[ahead_index] == 2'(b)));
      precharge[b] = (select_close && (close_bank == 2'(b))) || (select_head && word_precharge && (word_all || (head_bank == 2'(b)))) || (select_system && word_precharge) || (ahead_any && !ahead_activate[ahead_index] && (entry_bank[ahead_index] == 2'(b)));
      column[b] = select_head && (word_read || word_write) && (head_bank == 2'(b));
    end
  end

  assign activate_row = select_head ? entry_row[0] : entry_row[ahead_index];
  assign bus_read = select_head && word_read;
  assign bus_write = select_head && word_write;
  assign bus_refresh = select_system && word_refresh;
  assign bus_mode = select_system && word_mode;

  // Form the command and address
  assign mode_value = {6'b000000, 1'b0, cas_latency, 1'b0, 3'b010};

  always_comb begin
    case (word_source)
      ADDRESS_ROW: head_address = {1'b0, entry_row[0]};
      ADDRESS_COLUMN: head_address = {4'b0000, entry_column[0], 2'b00};
      ADDRESS_MODE: head_address = mode_value;
      default: head_address = '0;
    endcase
    head_address[10] = head_address[10] || word_all || (system_active && word_precharge);
  end

  always_comb begin
    next_command = CMD_NOP;
    next_bank = 2'd0;
    next_address = '0;
    if (select_system && system_command) begin
      next_command = word_command;
      next_address = head_address;
    end else if (select_close) begin
      next_command = CMD_PRECHARGE;
      next_bank = close_bank;
    end else if (select_head && head_command) begin
      next_command = word_command;
      next_bank = head_bank;
      next_address = head_address;
    end else if (ahead_any) begin
      next_command = ahead_activate[ahead_index] ? CMD_ACTIVE : CMD_PRECHARGE;
      next_bank = entry_bank[ahead_index];
      next_address = ahead_activate[ahead_index] ? {1'b0, entry_row[ahead_index]} : 13'd0;
    end
  end

  // Register the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command <= CMD_NOP;
      command_bank <= '0;
      command_address <= '0;
      command_write <= 1'b0;
      command_buffer <= '0;
      command_color <= 1'b0;
      command_skip <= '0;
    end else begin
      command_valid <= issue;
      command <= next_command;
      command_bank <= next_bank;
      command_address <= next_address;
      command_write <= bus_write;
      command_buffer <= entry_buffer[0];
      command_color <= entry_color[0];
      command_skip <= entry_skip[0];
    end
  end

  // Report reads to the return path
  assign read_issue = bus_read;
  assign read_merge = word_merge;
  assign read_credit = (entry_type[0] == CYCLE_READ) && !word_merge;
  assign read_dest = entry_dest[0];
  assign read_buffer = entry_buffer[0];
  assign read_done = pop && (entry_type[0] == CYCLE_READ);

  // Shift the command queue
  assign tail = pop ? entry_count - 1'b1 : entry_count;
  assign entry_count_next = entry_count + {2'b00, enq_valid} - {2'b00, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_hit <= '0;
      entry_conflict <= '0;
      entry_color <= '0;
      entry_type <= '0;
      entry_bank <= '0;
      entry_dest <= '0;
      entry_buffer <= '0;
      entry_step <= '0;
      entry_row <= '0;
      entry_column <= '0;
      entry_skip <= '0;
      entry_count <= '0;
      enq_ready <= 1'b1;
    end else if (!link_run) begin
      entry_valid <= '0;
      entry_count <= '0;
      enq_ready <= 1'b1;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (pop) begin
          if (i < ENTRIES - 1) begin
            entry_valid[i] <= entry_valid[i+1];
            entry_hit[i] <= hit_now[i+1];
            entry_conflict[i] <= conflict_now[i+1];
            entry_color[i] <= entry_color[i+1];
            entry_type[i] <= entry_type[i+1];
            entry_bank[i] <= entry_bank[i+1];
            entry_dest[i] <= entry_dest[i+1];
            entry_buffer[i] <= entry_buffer[i+1];
            entry_step[i] <= entry_step[i+1];
            entry_row[i] <= entry_row[i+1];
            entry_column[i] <= entry_column[i+1];
            entry_skip[i] <= entry_skip[i+1];
          end else begin
            entry_valid[i] <= 1'b0;
          end
        end else begin
          entry_hit[i] <= hit_now[i];
          entry_conflict[i] <= conflict_now[i];
          if ((i == 0) && step_update) begin
            entry_step[i] <= word_next;
          end
        end

        if (enq_valid && (tail == 3'(i))) begin
          entry_valid[i] <= 1'b1;
          entry_hit[i] <= enq_hit;
          entry_conflict[i] <= enq_conflict;
          entry_color[i] <= enq_color;
          entry_type[i] <= enq_type;
          entry_bank[i] <= enq_bank;
          entry_dest[i] <= enq_dest;
          entry_buffer[i] <= enq_buffer;
          entry_step[i] <= 2'd0;
          entry_row[i] <= enq_row;
          entry_column[i] <= enq_line[6:0];
          entry_skip[i] <= enq_skip;
        end
      end
      entry_count <= entry_count_next;
      enq_ready <= (entry_count_next != 3'(ENTRIES));
    end
  end

  assign queue_empty = (entry_count == '0);
  assign queue_has_color = (entry_valid & entry_color) != '0;

  // Run the system sequence, starting with initialization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      system_active <= 1'b1;
      system_variation <= SYSTEM_INIT;
      system_step <= '0;
      repeat_count <= '0;
      initialized <= 1'b0;
      active_cas_latency <= RESET_CAS_LATENCY;
    end else begin
      if (select_system || select_head) begin
        repeat_count <= advance ? 4'd0 : repeat_count + 1'b1;
      end

      if (system_start) begin
        system_active <= 1'b1;
        system_variation <= SYSTEM_REFRESH;
        system_step <= '0;
        repeat_count <= '0;
      end else if (select_system && advance) begin
        if (word_done) begin
          system_active <= 1'b0;
          if (system_variation == SYSTEM_INIT) begin
            initialized <= 1'b1;
          end
        end else begin
          system_step <= word_next;
        end
      end

      if (bus_mode) begin
        active_cas_latency <= cas_latency;
      end
    end
  end

  assign refresh_done = bus_refresh;

endmodule
