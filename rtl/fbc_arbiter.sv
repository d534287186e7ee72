// Time-slice arbiter

module fbc_arbiter
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_run,

  input  logic [15:0]          slice_pipe,
  input  logic [15:0]          slice_host,
  input  logic [15:0]          slice_disp,
  input  logic [15:0]          refresh_interval,
  input  logic [3:0]           refresh_postpone,

  input  logic                 pipe_valid,
  input  logic [1:0]           pipe_type,
  input  logic [LINE_BITS-1:0] pipe_line,
  input  logic                 pipe_buffer,
  input  logic                 pipe_color,
  input  logic [3:0]           pipe_skip,
  input  logic                 pipe_pending,
  output logic                 pipe_accept,
  input  logic                 pq_rd_pop,
  input  logic [1:0]           pq_rd_kind,

  input  logic                 host_valid,
  input  logic                 host_read,
  input  logic [LINE_BITS-1:0] host_line,
  input  logic                 host_buffer,
  input  logic                 host_pending,
  output logic                 host_accept,
  output logic                 pipe_slice,
  output logic                 host_slice,
  input  logic                 pipe_staged,
  input  logic                 host_staged,
  input  logic                 pipe_stage_waiting,
  input  logic                 host_stage_waiting,
  input  logic                 pipe_buffer_wait,
  input  logic                 host_buffer_wait,
  input  logic                 hq_rd_pop,
  input  logic                 hq_rd_kind,

  output logic                 dq_rd_pop,
  input  logic [DQ_WIDTH-1:0]  dq_rd_data,
  input  logic                 dq_rd_empty,

  input  logic                 credit_ok,
  input  logic                 host_busy,

  input  logic                 enq_ready,
  input  logic                 queue_empty,
  output logic                 enq_valid,
  output logic [1:0]           enq_type,
  output logic [LINE_BITS-1:0] enq_line,
  output logic [1:0]           enq_dest,
  output logic                 enq_buffer,
  output logic                 enq_color,
  output logic [3:0]           enq_skip,

  input  logic                 refresh_done,
  output logic                 refresh_request,
  output logic [4:0]           refreshes_owed
);

  localparam logic [1:0] CYCLE_READ = 2'd0;
  localparam logic [1:0] CYCLE_WRITE = 2'd1;

  localparam logic [1:0] SOURCE_PIPE = 2'd0;
  localparam logic [1:0] SOURCE_HOST = 2'd1;
  localparam logic [1:0] SOURCE_DISP = 2'd2;
  localparam logic [3:0] CREDIT_GRACE = 4'd12;
  localparam logic [3:0] CREDIT_WAITERS = 4'b0101;

  logic disp_valid;
  logic [LINE_BITS-1:0] disp_line;
  logic disp_accept;

  logic pipe_head_blocked;
  logic host_head_blocked;
  logic disp_head_blocked;
  logic [3:0] source_pending;
  logic [3:0] source_read;
  logic [3:0] source_pending_held;
  logic [3:0] source_read_held;
  logic [3:0] source_buffer_wait;
  logic [3:0] source_buffer_wait_held;
  logic [3:0] source_requested;
  logic pipe_alone;
  logic host_alone;
  logic slice_alone;
  logic [3:0] source_short;
  logic [3:0] source_blocked;
  logic [3:0] source_ready;
  logic [3:0] source_waiting;
  logic read_granted;
  logic [3:0] source_eligible;
  logic [3:0] grace_left;
  logic slice_keep;
  logic slice_granted;
  logic slice_staged;
  logic slice_extend;
  logic stage_waiting;
  logic [3:0] stage_grace_left;
  logic [3:0] turn_waiting;
  logic first_waiting;
  logic [3:0] choice_grace_left;
  logic choice_hold;

  logic slice_active;
  logic [1:0] slice_source;
  logic [15:0] slice_left;
  logic slice_last;
  logic slice_end;
  logic [2:0][1:0] order;
  logic pick_found;
  logic [1:0] pick_source;
  logic [15:0] pick_length;

  logic [15:0] interval_left;
  logic refresh_tick;
  logic [15:0] interval_next;
  logic [4:0] owed_next;
  logic idle;

  // Hold the display queue head
  assign dq_rd_pop = link_run && !dq_rd_empty && (!disp_valid || disp_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      disp_line <= '0;
    end else if (!link_run) begin
      disp_valid <= 1'b0;
    end else if (dq_rd_pop) begin
      disp_valid <= 1'b1;
      disp_line <= dq_rd_data;
    end else if (disp_accept) begin
      disp_valid <= 1'b0;
    end
  end

  // Block heads that lack return space
  assign pipe_head_blocked = (pipe_type == CYCLE_READ) && !credit_ok;
  assign host_head_blocked = host_read && (!credit_ok || host_busy);
  assign disp_head_blocked = !credit_ok;

  // Find each source's next request
  // A read popped from its queue counts in the cycle of the pop, before its head register loads. Otherwise a
  // source whose read waits for credit looks ready for that cycle and can win every slice choice.
  assign source_pending[SOURCE_PIPE] = pipe_pending;
  assign source_pending[SOURCE_HOST] = host_pending;
  assign source_pending[SOURCE_DISP] = disp_valid || !dq_rd_empty;
  assign source_pending[3] = 1'b0;

  assign source_read[SOURCE_PIPE] = pipe_valid ? (pipe_type == CYCLE_READ) : (pq_rd_pop && (pq_rd_kind == PQ_READ));
  assign source_read[SOURCE_HOST] = host_valid ? host_read : (hq_rd_pop && (hq_rd_kind == HQ_READ));
  assign source_read[SOURCE_DISP] = 1'b1;
  assign source_read[3] = 1'b0;

  assign source_buffer_wait[SOURCE_PIPE] = pipe_buffer_wait;
  assign source_buffer_wait[SOURCE_HOST] = host_buffer_wait;
  assign source_buffer_wait[SOURCE_DISP] = 1'b0;
  assign source_buffer_wait[3] = 1'b0;

  // Register the requests for the slice choice, which may lag by a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_pending_held <= '0;
      source_read_held <= '0;
      source_buffer_wait_held <= '0;
    end else begin
      source_pending_held <= source_pending & {4{link_run}};
      source_read_held <= source_read;
      source_buffer_wait_held <= source_buffer_wait;
    end
  end

  // Find slices that no other source waits for
  // Staging stops on this cycle's requests as well as the registered ones, so no line is allocated after a
  // request appears. The slice end reads the registered requests alone, as the choice does, or a slice could
  // end for a request that the choice cannot see yet and start again for a full count.
  assign source_requested = source_pending | source_pending_held;
  assign pipe_alone = !source_requested[SOURCE_HOST] && !source_requested[SOURCE_DISP];
  assign host_alone = !source_requested[SOURCE_PIPE] && !source_requested[SOURCE_DISP];
  assign slice_alone = (slice_source == SOURCE_PIPE) ? (!source_pending_held[SOURCE_HOST] && !source_pending_held[SOURCE_DISP])
                     : (slice_source == SOURCE_HOST) && !source_pending_held[SOURCE_PIPE] && !source_pending_held[SOURCE_DISP];

  // Judge each source on this cycle's credit
  // The credit flags are flops and are read directly rather than through the register above. A choice made on
  // last cycle's flags can start a slice for a read that has just lost its return space.
  assign source_short[SOURCE_PIPE] = !credit_ok;
  assign source_short[SOURCE_HOST] = !credit_ok || host_busy;
  assign source_short[SOURCE_DISP] = !credit_ok;
  assign source_short[3] = 1'b0;

  assign source_blocked = source_pending_held & source_read_held & source_short;
  assign source_ready = source_pending_held & ~source_blocked;

  // Let a stream sit out a short credit block
  // Pipeline and display beats leave the return FIFO at one a core cycle, so their credit comes
  // back within a few memory cycles, and ending their slice there would starve the display. The
  // host drains at half that rate and gives its slice up at once.
  assign source_waiting = source_blocked & CREDIT_WAITERS;

  // Pass over reads while a read is granted
  // A grant takes return space that credit_ok shows only a cycle later. A host slice chosen on the old flag
  // would end at once and lose its turn, and it would lose it again every round.
  assign read_granted = enq_valid && (enq_type == CYCLE_READ);
  assign source_eligible = source_ready & ~(source_read_held & {4{read_granted}});

  // Find streams that may keep their turn at the choice
  // A read granted in the choice cycle passes over a reader before the credit flags show it blocked.
  assign turn_waiting = source_waiting | (CREDIT_WAITERS & source_read_held & {4{read_granted}});

  // Choose the next slice in turn
  // The first source in turn with a request keeps its turn for a short credit block, as a running slice does.
  // Passed over at once, a pipeline read behind a display slice that filled the return FIFO would lose every
  // turn to the host.
  always_comb begin
    case (slice_source)
      SOURCE_PIPE: order = {SOURCE_PIPE, SOURCE_DISP, SOURCE_HOST};
      SOURCE_HOST: order = {SOURCE_HOST, SOURCE_PIPE, SOURCE_DISP};
      default: order = {SOURCE_DISP, SOURCE_HOST, SOURCE_PIPE};
    endcase
    if (source_pending_held[order[0]]) begin
      first_waiting = turn_waiting[order[0]];
    end else if (source_pending_held[order[1]]) begin
      first_waiting = turn_waiting[order[1]];
    end else begin
      first_waiting = turn_waiting[order[2]];
    end
    choice_hold = first_waiting && (choice_grace_left != '0);
    pick_found = !choice_hold;
    if (source_eligible[order[0]]) begin
      pick_source = order[0];
    end else if (source_eligible[order[1]]) begin
      pick_source = order[1];
    end else begin
      pick_source = order[2];
      pick_found = !choice_hold && source_eligible[order[2]];
    end
  end

  always_comb begin
    case (pick_source)
      SOURCE_PIPE: pick_length = slice_pipe;
      SOURCE_HOST: pick_length = slice_host;
      default: pick_length = slice_disp;
    endcase
  end

  // Run the slice counter
  // The last cycle is flagged a cycle ahead, so the end test reads a flop.
  // A slice at its count goes on while a line of its source is staged, or until its first grant, so a
  // staged line never waits for the next round and a short slice still takes a line. Host words can stop
  // in mid-line, so past its count a slice waits no more than the grace for each beat of a staged line.
  // A pipeline or host slice also goes on past its count while no other source has a request, since the
  // next slice would be its own and the change would stop its staging for two cycles.
  assign slice_keep = source_ready[slice_source]
                   || (source_waiting[slice_source] && grace_left != '0);
  assign slice_staged = (slice_source == SOURCE_PIPE) ? pipe_staged : (slice_source == SOURCE_HOST) && host_staged;
  assign stage_waiting = (slice_source == SOURCE_PIPE) ? pipe_stage_waiting : (slice_source == SOURCE_HOST) && host_stage_waiting;
  assign slice_extend = ((slice_staged || (!slice_granted && source_ready[slice_source]))
                      && !(stage_waiting && stage_grace_left == '0))
                     || slice_alone;
  assign slice_end = !slice_active || (slice_last && !slice_extend) || !slice_keep;

  // Count the cycles that a staged line waits for a beat past the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_grace_left <= CREDIT_GRACE;
    end else if (slice_end || !slice_last || !stage_waiting) begin
      stage_grace_left <= CREDIT_GRACE;
    end else if (stage_grace_left != '0) begin
      stage_grace_left <= stage_grace_left - 1'b1;
    end
  end

  // Wait at the choice for the first source in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_grace_left <= CREDIT_GRACE;
    end else if (slice_end && choice_hold) begin
      choice_grace_left <= choice_grace_left - 1'b1;
    end else begin
      choice_grace_left <= CREDIT_GRACE;
    end
  end

  // Count the grace cycles of a blocked slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grace_left <= CREDIT_GRACE;
    end else if (slice_end || source_ready[slice_source]) begin
      grace_left <= CREDIT_GRACE;
    end else if (grace_left != '0) begin
      grace_left <= grace_left - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_active <= 1'b0;
      slice_source <= SOURCE_DISP;
      slice_left <= '0;
      slice_last <= 1'b0;
    end else if (!link_run) begin
      slice_active <= 1'b0;
    end else if (slice_end) begin
      slice_active <= pick_found;
      if (pick_found) begin
        slice_source <= pick_source;
        slice_left <= (pick_length <= 16'd1) ? '0 : pick_length - 16'd2;
        slice_last <= (pick_length <= 16'd1);
      end
    end else begin
      slice_left <= (slice_left == '0) ? '0 : slice_left - 1'b1;
      slice_last <= (slice_left == '0);
    end
  end

  // Let the slice owner stage lines before its count, its first line after it, or any line while it is alone
  // Never in the cycle a slice ends, whatever ends it, or the line waits through the next slice.
  assign pipe_slice = slice_active && !slice_end && (slice_source == SOURCE_PIPE) && (!slice_last || pipe_alone || (!slice_granted && !pipe_staged));
  assign host_slice = slice_active && !slice_end && (slice_source == SOURCE_HOST) && (!slice_last || host_alone || (!slice_granted && !host_staged));

  // Grant the slice owner
  assign pipe_accept = slice_active && (slice_source == SOURCE_PIPE) && pipe_valid && !pipe_head_blocked && enq_ready && link_run;
  assign host_accept = slice_active && (slice_source == SOURCE_HOST) && host_valid && !host_head_blocked && enq_ready && link_run;
  assign disp_accept = slice_active && (slice_source == SOURCE_DISP) && disp_valid && !disp_head_blocked && enq_ready && link_run;

  // Steer the granted request to the command queue
  assign enq_valid = pipe_accept || host_accept || disp_accept;

  // Note a grant in the running slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_granted <= 1'b0;
    end else if (slice_end) begin
      slice_granted <= 1'b0;
    end else if (enq_valid) begin
      slice_granted <= 1'b1;
    end
  end

  always_comb begin
    enq_type = CYCLE_READ;
    enq_line = disp_line;
    enq_dest = DEST_DISP;
    enq_buffer = 1'b0;
    enq_color = 1'b0;
    enq_skip = 4'd0;
    if (pipe_accept) begin
      enq_type = pipe_type;
      enq_line = pipe_line;
      enq_dest = DEST_PIPE;
      enq_buffer = pipe_buffer;
      enq_color = pipe_color;
      enq_skip = pipe_skip;
    end else if (host_accept) begin
      enq_type = host_read ? CYCLE_READ : CYCLE_WRITE;
      enq_line = host_line;
      enq_dest = DEST_HOST;
      enq_buffer = host_buffer;
    end
  end

  // Count refreshes owed
  // A line write that waited for a buffer in the last cycle counts for the slices but not here. Once the
  // command queue has emptied behind it, an owed refresh starts while its line is staged, since the line's
  // WRITE cannot be queued for a few cycles anyway.
  assign interval_next = !refresh_tick ? interval_left - 1'b1 : (refresh_interval < 16'd2) ? 16'd0 : refresh_interval - 16'd2;
  assign idle = queue_empty && ((source_ready & ~source_buffer_wait_held) == '0);

  always_comb begin
    owed_next = refreshes_owed;
    if (refresh_tick && !refresh_done && (refreshes_owed != 5'd31)) begin
      owed_next = refreshes_owed + 1'b1;
    end else if (!refresh_tick && refresh_done && (refreshes_owed != 5'd0)) begin
      owed_next = refreshes_owed - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_left <= RESET_REFRESH_INTERVAL - 16'd2;
      refresh_tick <= 1'b0;
      refreshes_owed <= '0;
      refresh_request <= 1'b0;
    end else begin
      interval_left <= interval_next;
      refresh_tick <= (interval_left == '0);
      refreshes_owed <= owed_next;
      refresh_request <= (owed_next > {1'b0, refresh_postpone}) || ((owed_next != '0) && idle);
    end
  end

endmodule
