// Memory-domain controller

module fbc_mem_side
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 rst_n,
  input  logic                 link_run,
  input  logic                 link_clear,

  output logic                 pq_rd_pop,
  input  logic [PQ_WIDTH-1:0]  pq_rd_data,
  input  logic                 pq_rd_empty,

  output logic                 wd_rd_pop,
  input  logic [WD_WIDTH-1:0]  wd_rd_data,
  input  logic                 wd_rd_empty,

  output logic                 hq_rd_pop,
  input  logic [HQ_WIDTH-1:0]  hq_rd_data,
  input  logic                 hq_rd_empty,

  output logic                 dq_rd_pop,
  input  logic [DQ_WIDTH-1:0]  dq_rd_data,
  input  logic                 dq_rd_empty,

  output logic                 rr_wr_push,
  output logic [RR_WIDTH-1:0]  rr_wr_data,
  input  logic [RR_POINTER_BITS-1:0] rr_wr_free,
  input  logic [RR_POINTER_BITS-1:0] rr_wr_ptr,
  input  logic [RR_POINTER_BITS-1:0] rr_wr_rd_ptr_seen,

  input  logic                 acc_valid,
  input  logic                 acc_write,
  input  logic [7:0]           acc_addr,
  input  logic [31:0]          acc_wdata,
  output logic [31:0]          acc_rdata,

  output logic                 mem_initialized,
  output logic [CLEAR_COUNT_BITS-1:0] clears_done_gray,

  output logic                 dfi_cke,
  output logic                 dfi_cs_n,
  output logic                 dfi_ras_n,
  output logic                 dfi_cas_n,
  output logic                 dfi_we_n,
  output logic [1:0]           dfi_bank,
  output logic [12:0]          dfi_address,
  output logic                 dfi_wrdata_en,
  output logic [63:0]          dfi_wrdata,
  output logic [7:0]           dfi_wrdata_mask,
  output logic                 dfi_rddata_en,
  input  logic                 dfi_rddata_valid,
  input  logic [63:0]          dfi_rddata
);

  logic running;

  // Registers
  logic microcode_write;
  logic microcode_read;
  logic microcode_taken;
  logic [5:0] microcode_address;
  logic [15:0] microcode_wdata;
  logic [15:0] microcode_rdata;
  logic [15:0] slice_pipe;
  logic [15:0] slice_host;
  logic [15:0] slice_disp;
  logic [3:0] t_rcd;
  logic [3:0] t_rp;
  logic [4:0] t_ras;
  logic [3:0] t_wr;
  logic [4:0] t_rfc;
  logic [3:0] t_rrd;
  logic [4:0] t_rc;
  logic [3:0] t_mrd;
  logic [1:0] cas_latency;
  logic [15:0] refresh_interval;
  logic [3:0] refresh_postpone;
  logic [15:0] row_open_limit;
  logic [WORD_BITS-1:0] clear_base;
  logic [15:0] clear_width;
  logic [15:0] clear_pitch;
  logic [15:0] clear_height;
  logic [63:0] clear_color_setting;

  // Requests
  logic pipe_valid;
  logic [1:0] pipe_type;
  logic [LINE_BITS-1:0] pipe_line;
  logic pipe_buffer;
  logic pipe_color;
  logic [3:0] pipe_skip;
  logic pipe_pending;
  logic pipe_slice;
  logic pipe_staged;
  logic pipe_accept;
  logic host_valid;
  logic host_read;
  logic [LINE_BITS-1:0] host_line;
  logic host_buffer;
  logic host_pending;
  logic host_slice;
  logic host_staged;
  logic host_stage_waiting;
  logic pipe_stage_waiting;
  logic pipe_buffer_wait;
  logic host_buffer_wait;
  logic host_accept;

  // Command queue
  logic enq_valid;
  logic [1:0] enq_type;
  logic [LINE_BITS-1:0] enq_line;
  logic [1:0] enq_dest;
  logic enq_buffer;
  logic enq_color;
  logic [3:0] enq_skip;
  logic enq_ready;
  logic queue_empty;
  logic queue_has_color;
  logic refresh_request;
  logic refresh_done;
  logic [4:0] refreshes_owed;
  logic [3:0] microcode_group;
  logic [63:0] microcode_words;
  logic [1:0] active_cas_latency;

  // Decision to the pins
  logic command_valid;
  logic [3:0] command;
  logic [1:0] command_bank;
  logic [12:0] command_address;
  logic command_write;
  logic command_buffer;
  logic command_color;
  logic [3:0] command_skip;
  logic beat_buffer;
  logic [1:0] beat_index;
  logic [63:0] beat_data;
  logic [7:0] beat_enable;
  logic [63:0] clear_color;
  logic release_valid;
  logic release_buffer;

  // Read returns
  logic read_issue;
  logic read_merge;
  logic read_credit;
  logic [1:0] read_dest;
  logic read_buffer;
  logic read_done;
  logic capture_valid;
  logic [63:0] capture_data;
  logic merge_valid;
  logic merge_buffer;
  logic [1:0] merge_beat;
  logic [63:0] merge_data;
  logic [1:0] buffer_merged;
  logic credit_ok;
  logic host_busy;
  logic engine_clear_busy;
  logic clear_busy;
  logic clear_done;
  logic [CLEAR_COUNT_BITS-1:0] clears_done;

  // Discard core requests while the link is down
  // The link state is registered here, so the FIFOs stop a cycle before this side does, which is harmless because pops are ignored then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= link_run && !link_clear;
    end
  end

  fbc_mem_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .microcode_write   (microcode_write),
    .microcode_read    (microcode_read),
    .microcode_address (microcode_address),
    .microcode_wdata   (microcode_wdata),
    .microcode_rdata   (microcode_rdata),
    .initialized       (mem_initialized),
    .clear_busy        (clear_busy),
    .refreshes_owed    (refreshes_owed),
    .slice_pipe        (slice_pipe),
    .slice_host        (slice_host),
    .slice_disp        (slice_disp),
    .t_rcd             (t_rcd),
    .t_rp              (t_rp),
    .t_ras             (t_ras),
    .t_wr              (t_wr),
    .t_rfc             (t_rfc),
    .t_rrd             (t_rrd),
    .t_rc              (t_rc),
    .t_mrd             (t_mrd),
    .cas_latency       (cas_latency),
    .refresh_interval  (refresh_interval),
    .refresh_postpone  (refresh_postpone),
    .row_open_limit    (row_open_limit),
    .clear_base        (clear_base),
    .clear_width       (clear_width),
    .clear_pitch       (clear_pitch),
    .clear_height      (clear_height),
    .clear_color       (clear_color_setting)
  );

  fbc_microcode u_microcode (
    .clk           (clk),
    .test_enable   (test_enable),
    .rst_n         (rst_n),
    .write_enable  (microcode_write),
    .write_address (microcode_address),
    .write_data    (microcode_wdata),
    .read_enable   (microcode_read),
    .read_address  (microcode_address),
    .read_data     (microcode_rdata),
    .group         (microcode_group),
    .group_words   (microcode_words),
    .group_taken   (microcode_taken)
  );

  fbc_merge_clear u_merge_clear (
    .clk                 (clk),
    .test_enable         (test_enable),
    .rst_n               (rst_n),
    .link_run            (running),
    .pq_rd_pop           (pq_rd_pop),
    .pq_rd_data          (pq_rd_data),
    .pq_rd_empty         (pq_rd_empty),
    .wd_rd_pop           (wd_rd_pop),
    .wd_rd_data          (wd_rd_data),
    .wd_rd_empty         (wd_rd_empty),
    .hq_rd_pop           (hq_rd_pop),
    .hq_rd_data          (hq_rd_data),
    .hq_rd_empty         (hq_rd_empty),
    .clear_base          (clear_base),
    .clear_width         (clear_width),
    .clear_pitch         (clear_pitch),
    .clear_height        (clear_height),
    .clear_color_setting (clear_color_setting),
    .pipe_valid          (pipe_valid),
    .pipe_type           (pipe_type),
    .pipe_line           (pipe_line),
    .pipe_buffer         (pipe_buffer),
    .pipe_color          (pipe_color),
    .pipe_skip           (pipe_skip),
    .pipe_pending        (pipe_pending),
    .pipe_accept         (pipe_accept),
    .pipe_slice          (pipe_slice),
    .pipe_staged         (pipe_staged),
    .pipe_stage_waiting  (pipe_stage_waiting),
    .pipe_buffer_wait    (pipe_buffer_wait),
    .host_valid          (host_valid),
    .host_read           (host_read),
    .host_line           (host_line),
    .host_buffer         (host_buffer),
    .host_pending        (host_pending),
    .host_accept         (host_accept),
    .host_slice          (host_slice),
    .host_staged         (host_staged),
    .host_stage_waiting  (host_stage_waiting),
    .host_buffer_wait    (host_buffer_wait),
    .write_issue         (command_valid && command_write && !command_color),
    .write_issue_buffer  (command_buffer),
    .beat_buffer         (beat_buffer),
    .beat_index          (beat_index),
    .beat_data           (beat_data),
    .beat_enable         (beat_enable),
    .clear_color         (clear_color),
    .release_valid       (release_valid),
    .release_buffer      (release_buffer),
    .merge_valid         (merge_valid),
    .merge_buffer        (merge_buffer),
    .merge_beat          (merge_beat),
    .merge_data          (merge_data),
    .buffer_merged       (buffer_merged),
    .color_queued        (queue_has_color),
    .clear_busy          (engine_clear_busy),
    .clear_done          (clear_done)
  );

  fbc_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_run         (running),
    .slice_pipe       (slice_pipe),
    .slice_host       (slice_host),
    .slice_disp       (slice_disp),
    .refresh_interval (refresh_interval),
    .refresh_postpone (refresh_postpone),
    .pipe_valid       (pipe_valid),
    .pipe_type        (pipe_type),
    .pipe_line        (pipe_line),
    .pipe_buffer      (pipe_buffer),
    .pipe_color       (pipe_color),
    .pipe_skip        (pipe_skip),
    .pipe_pending     (pipe_pending),
    .pipe_accept      (pipe_accept),
    .pq_rd_pop        (pq_rd_pop),
    .pq_rd_kind       (pq_rd_data[PQ_WIDTH-1 -: 2]),
    .host_valid       (host_valid),
    .host_read        (host_read),
    .host_line        (host_line),
    .host_buffer      (host_buffer),
    .host_pending     (host_pending),
    .host_accept      (host_accept),
    .pipe_slice       (pipe_slice),
    .host_slice       (host_slice),
    .pipe_staged      (pipe_staged),
    .host_staged      (host_staged),
    .pipe_stage_waiting (pipe_stage_waiting),
    .host_stage_waiting (host_stage_waiting),
    .pipe_buffer_wait   (pipe_buffer_wait),
    .host_buffer_wait   (host_buffer_wait),
    .hq_rd_pop        (hq_rd_pop),
    .hq_rd_kind       (hq_rd_data[HQ_WIDTH-1]),
    .dq_rd_pop        (dq_rd_pop),
    .dq_rd_data       (dq_rd_data),
    .dq_rd_empty      (dq_rd_empty),
    .credit_ok        (credit_ok),
    .host_busy        (host_busy),
    .enq_ready        (enq_ready),
    .queue_empty      (queue_empty),
    .enq_valid        (enq_valid),
    .enq_type         (enq_type),
    .enq_line         (enq_line),
    .enq_dest         (enq_dest),
    .enq_buffer       (enq_buffer),
    .enq_color        (enq_color),
    .enq_skip         (enq_skip),
    .refresh_done     (refresh_done),
    .refresh_request  (refresh_request),
    .refreshes_owed   (refreshes_owed)
  );

  fbc_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_run           (running),
    .enq_valid          (enq_valid),
    .enq_type           (enq_type),
    .enq_line           (enq_line),
    .enq_dest           (enq_dest),
    .enq_buffer         (enq_buffer),
    .enq_color          (enq_color),
    .enq_skip           (enq_skip),
    .enq_ready          (enq_ready),
    .queue_empty        (queue_empty),
    .queue_has_color    (queue_has_color),
    .refresh_request    (refresh_request),
    .refresh_done       (refresh_done),
    .initialized        (mem_initialized),
    .t_rcd              (t_rcd),
    .t_rp               (t_rp),
    .t_ras              (t_ras),
    .t_wr               (t_wr),
    .t_rfc              (t_rfc),
    .t_rrd              (t_rrd),
    .t_rc               (t_rc),
    .t_mrd              (t_mrd),
    .cas_latency        (cas_latency),
    .row_open_limit     (row_open_limit),
    .active_cas_latency (active_cas_latency),
    .microcode_group    (microcode_group),
    .microcode_words    (microcode_words),
    .microcode_taken    (microcode_taken),
    .buffer_merged      (buffer_merged),
    .command_valid      (command_valid),
    .command            (command),
    .command_bank       (command_bank),
    .command_address    (command_address),
    .command_write      (command_write),
    .command_buffer     (command_buffer),
    .command_color      (command_color),
    .command_skip       (command_skip),
    .read_issue         (read_issue),
    .read_merge         (read_merge),
    .read_credit        (read_credit),
    .read_dest          (read_dest),
    .read_buffer        (read_buffer),
    .read_done          (read_done)
  );

  fbc_seq_returns u_returns (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_run          (running),
    .enq_valid         (enq_valid),
    .enq_type          (enq_type),
    .enq_dest          (enq_dest),
    .read_done         (read_done),
    .read_issue        (read_issue),
    .read_merge        (read_merge),
    .read_credit       (read_credit),
    .read_dest         (read_dest),
    .read_buffer       (read_buffer),
    .capture_valid     (capture_valid),
    .capture_data      (capture_data),
    .rr_wr_push        (rr_wr_push),
    .rr_wr_data        (rr_wr_data),
    .rr_wr_free        (rr_wr_free),
    .rr_wr_ptr         (rr_wr_ptr),
    .rr_wr_rd_ptr_seen (rr_wr_rd_ptr_seen),
    .merge_valid       (merge_valid),
    .merge_buffer      (merge_buffer),
    .merge_beat        (merge_beat),
    .merge_data        (merge_data),
    .credit_ok         (credit_ok),
    .host_busy         (host_busy)
  );

  fbc_phy_if u_phy_if (
    .clk              (clk),
    .rst_n            (rst_n),
    .command_valid    (command_valid),
    .command          (command),
    .command_bank     (command_bank),
    .command_address  (command_address),
    .command_write    (command_write),
    .command_buffer   (command_buffer),
    .command_color    (command_color),
    .command_skip     (command_skip),
    .cas_latency      (active_cas_latency),
    .beat_buffer      (beat_buffer),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .beat_enable      (beat_enable),
    .clear_color      (clear_color),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .capture_valid    (capture_valid),
    .capture_data     (capture_data),
    .dfi_cke          (dfi_cke),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_ras_n        (dfi_ras_n),
    .dfi_cas_n        (dfi_cas_n),
    .dfi_we_n         (dfi_we_n),
    .dfi_bank         (dfi_bank),
    .dfi_address      (dfi_address),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_mask  (dfi_wrdata_mask),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata)
  );

  // Report a clear until its last burst has left the command queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
    end else begin
      clear_busy <= engine_clear_busy || queue_has_color;
    end
  end

  // Count finished clears for the core
  // The core reads the Gray copy, which is loaded from the settled count a cycle later and only in RUN, as a
  // FIFO pointer is. A reset that meets an increment therefore never shows the core a half-written count.
  // Both are cleared while the core side is held, so they have no reset of their own.
  always_ff @(posedge clk) begin
    if (link_clear) begin
      clears_done <= '0;
      clears_done_gray <= '0;
    end else begin
      clears_done <= clears_done + CLEAR_COUNT_BITS'(clear_done);
      if (link_run) begin
        clears_done_gray <= clears_done ^ (clears_done >> 1);
      end
    end
  end

endmodule
