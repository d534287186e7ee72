// Kairouan-FBC frame-buffer memory controller

module kairouan_fbc
  import fbc_pkg::*;
#(
  parameter int WCB_LINES = 32
) (
  input  logic        clk_core,
  input  logic        clk_mem,
  input  logic        clk_ring,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,
  input  logic        rst_ring_n,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_domain,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        pipe_wr_valid,
  output logic        pipe_wr_ready,
  input  logic [25:0] pipe_wr_addr,
  input  logic [63:0] pipe_wr_data,
  input  logic [7:0]  pipe_wr_be,
  input  logic        pipe_rd_valid,
  output logic        pipe_rd_ready,
  input  logic [25:0] pipe_rd_addr,
  output logic        pipe_rdata_valid,
  input  logic        pipe_rdata_ready,
  output logic [63:0] pipe_rdata,

  input  logic        host_wr_valid,
  output logic        host_wr_ready,
  input  logic [31:0] host_wr_data,
  output logic        host_rd_valid,
  input  logic        host_rd_ready,
  output logic [31:0] host_rd_data,

  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [63:0] disp_data,
  input  logic        disp_frame,

  output logic        dfi_cke,
  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic [1:0]  dfi_bank,
  output logic [12:0] dfi_address,
  output logic        dfi_wrdata_en,
  output logic [63:0] dfi_wrdata,
  output logic [7:0]  dfi_wrdata_mask,
  output logic        dfi_rddata_en,
  input  logic        dfi_rddata_valid,
  input  logic [63:0] dfi_rddata,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid
);

  // Domain clocks
  logic core_clk;
  logic mem_clk;
  logic ring_clk;

  fbc_clock_ctrl u_core_clock (
    .func_clk(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_domain_select(!scan_domain),
    .clk_out(core_clk)
  );

  fbc_clock_ctrl u_mem_clock (
    .func_clk(clk_mem),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_domain_select(scan_domain),
    .clk_out(mem_clk)
  );

  fbc_clock_mux u_ring_clock (
    .clk0(clk_ring),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(ring_clk)
  );

  // Domain resets
  logic core_rst_n;
  logic mem_rst_n;
  logic ring_rst_n;

  fbc_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_async_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_n)
  );

  fbc_reset_sync u_mem_reset (
    .clk(mem_clk),
    .rst_async_n(rst_mem_n),
    .scan_mode(scan_mode),
    .rst_sync_n(mem_rst_n)
  );

  fbc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_async_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_sync_n(ring_rst_n)
  );

  // Scan outputs
  fbc_scan_out #(
    .WIDTH(8)
  ) u_scan_out (
    .chain_end(scan_in),
    .scan_mode(scan_mode),
    .scan_out(scan_out)
  );

  // Core to memory link
  logic core_link_run;
  logic core_link_clear;
  logic mem_link_run;
  logic mem_link_clear;

  fbc_link_ctrl u_core_mem_link (
    .scan_mode(scan_mode),
    .master_clk(core_clk),
    .master_rst_async_n(rst_core_n),
    .master_rst_n(core_rst_n),
    .master_run(core_link_run),
    .master_clear(core_link_clear),
    .slave_clk(mem_clk),
    .slave_rst_async_n(rst_mem_n),
    .slave_rst_n(mem_rst_n),
    .slave_run(mem_link_run),
    .slave_clear(mem_link_clear)
  );

  // Ring to core and ring to memory links
  logic ring_core_run;
  logic ring_core_clear;
  logic core_access_run;
  logic core_access_clear;
  logic ring_mem_run;
  logic ring_mem_clear;
  logic mem_access_run;
  logic mem_access_clear;

  fbc_link_ctrl u_ring_core_link (
    .scan_mode(scan_mode),
    .master_clk(ring_clk),
    .master_rst_async_n(rst_ring_n),
    .master_rst_n(ring_rst_n),
    .master_run(ring_core_run),
    .master_clear(ring_core_clear),
    .slave_clk(core_clk),
    .slave_rst_async_n(rst_core_n),
    .slave_rst_n(core_rst_n),
    .slave_run(core_access_run),
    .slave_clear(core_access_clear)
  );

  fbc_link_ctrl u_ring_mem_link (
    .scan_mode(scan_mode),
    .master_clk(ring_clk),
    .master_rst_async_n(rst_ring_n),
    .master_rst_n(ring_rst_n),
    .master_run(ring_mem_run),
    .master_clear(ring_mem_clear),
    .slave_clk(mem_clk),
    .slave_rst_async_n(rst_mem_n),
    .slave_rst_n(mem_rst_n),
    .slave_run(mem_access_run),
    .slave_clear(mem_access_clear)
  );

  // Memory status into the core domain
  logic mem_initialized;
  logic mem_ready;

  // Hold the memory-ready copy at 0 outside RUN, so that ports open only on a flag from this round
  fbc_sync #(
    .SYNCHRONOUS_CLEAR(1'b1)
  ) u_mem_ready_sync (
    .clk(core_clk),
    .rst_n(core_link_run),
    .d(mem_initialized),
    .q(mem_ready)
  );

  // Register ring node
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        core_start;
  logic        core_busy;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        mem_start;
  logic        mem_busy;
  logic        mem_done;
  logic [31:0] mem_rdata;

  fbc_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .core_start(core_start),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .mem_start(mem_start),
    .mem_busy(mem_busy),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata)
  );

  // Register access into the core domain
  logic        core_acc_valid;
  logic        core_acc_write;
  logic [7:0]  core_acc_addr;
  logic [31:0] core_acc_wdata;
  logic [31:0] core_acc_rdata;
  logic        core_acc_hold;

  fbc_reg_handshake u_core_access (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_run(ring_core_run),
    .ring_clear(ring_core_clear),
    .start(core_start),
    .write(access_write),
    .addr(access_addr),
    .wdata(access_wdata),
    .busy(core_busy),
    .done(core_done),
    .rdata(core_rdata),
    .target_clk(core_clk),
    .target_run(core_access_run),
    .target_clear(core_access_clear),
    .acc_valid(core_acc_valid),
    .acc_write(core_acc_write),
    .acc_addr(core_acc_addr),
    .acc_wdata(core_acc_wdata),
    .acc_rdata(core_acc_rdata),
    .acc_hold(core_acc_hold)
  );

  // Register access into the memory domain
  logic        mem_acc_valid;
  logic        mem_acc_write;
  logic [7:0]  mem_acc_addr;
  logic [31:0] mem_acc_wdata;
  logic [31:0] mem_acc_rdata;

  fbc_reg_handshake u_mem_access (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_run(ring_mem_run),
    .ring_clear(ring_mem_clear),
    .start(mem_start),
    .write(access_write),
    .addr(access_addr),
    .wdata(access_wdata),
    .busy(mem_busy),
    .done(mem_done),
    .rdata(mem_rdata),
    .target_clk(mem_clk),
    .target_run(mem_access_run),
    .target_clear(mem_access_clear),
    .acc_valid(mem_acc_valid),
    .acc_write(mem_acc_write),
    .acc_addr(mem_acc_addr),
    .acc_wdata(mem_acc_wdata),
    .acc_rdata(mem_acc_rdata),
    .acc_hold(1'b0)
  );

  // Core registers
  logic                 mask_commit;
  logic [63:0]          mask_value;
  logic                 flush_request;
  logic                 clear_request;
  logic                 misaligned_clear;
  logic [15:0]          idle_limit;
  logic [WORD_BITS-1:0] disp_base;
  logic [15:0]          disp_pitch;
  logic [15:0]          disp_width;
  logic [15:0]          disp_height;
  logic                 disp_enable;
  logic                 host_start;
  logic                 host_read;
  logic [LINE_BITS-1:0] host_line;
  logic [15:0]          host_length;
  logic                 misaligned;
  logic                 clear_pending;
  logic                 clears_outstanding;
  logic                 flush_busy;
  logic                 host_busy;
  logic                 marker_room;
  logic                 disp_flush;

  fbc_core_regs u_core_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .acc_valid(core_acc_valid),
    .acc_write(core_acc_write),
    .acc_addr(core_acc_addr),
    .acc_wdata(core_acc_wdata),
    .acc_rdata(core_acc_rdata),
    .acc_hold(core_acc_hold),
    .mask_commit(mask_commit),
    .mask_value(mask_value),
    .flush_request(flush_request),
    .clear_request(clear_request),
    .misaligned_clear(misaligned_clear),
    .idle_limit(idle_limit),
    .disp_base(disp_base),
    .disp_pitch(disp_pitch),
    .disp_width(disp_width),
    .disp_height(disp_height),
    .disp_enable(disp_enable),
    .host_start(host_start),
    .host_read(host_read),
    .host_line(host_line),
    .host_length(host_length),
    .misaligned(misaligned),
    .clear_pending(clear_pending || clears_outstanding),
    .mem_ready(mem_ready),
    .flush_busy(flush_busy),
    .host_busy(host_busy),
    .marker_room(marker_room),
    .disp_restart(disp_flush),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready)
  );

  // Core to memory FIFOs
  logic                pq_push;
  logic [PQ_WIDTH-1:0] pq_wr_data;
  logic                pq_full;
  logic                pq_pop;
  logic [PQ_WIDTH-1:0] pq_rd_data;
  logic                pq_empty;

  fbc_cdc_fifo #(
    .WIDTH(PQ_WIDTH),
    .DEPTH(PQ_DEPTH)
  ) u_pipe_queue (
    .test_enable(scan_en),
    .wr_clk(core_clk),
    .wr_run(core_link_run),
    .wr_clear(core_link_clear),
    .wr_push(pq_push),
    .wr_data(pq_wr_data),
    .wr_full(pq_full),
    .wr_free(),
    .wr_ptr(),
    .wr_rd_ptr_seen(),
    .rd_clk(mem_clk),
    .rd_run(mem_link_run),
    .rd_clear(mem_link_clear),
    .rd_pop(pq_pop),
    .rd_data(pq_rd_data),
    .rd_empty(pq_empty),
    .rd_count()
  );

  logic                wd_push;
  logic [WD_WIDTH-1:0] wd_wr_data;
  logic [4:0]          wd_free;
  logic                wd_pop;
  logic [WD_WIDTH-1:0] wd_rd_data;
  logic                wd_empty;

  fbc_cdc_fifo #(
    .WIDTH(WD_WIDTH),
    .DEPTH(WD_DEPTH)
  ) u_write_data (
    .test_enable(scan_en),
    .wr_clk(core_clk),
    .wr_run(core_link_run),
    .wr_clear(core_link_clear),
    .wr_push(wd_push),
    .wr_data(wd_wr_data),
    .wr_full(),
    .wr_free(wd_free),
    .wr_ptr(),
    .wr_rd_ptr_seen(),
    .rd_clk(mem_clk),
    .rd_run(mem_link_run),
    .rd_clear(mem_link_clear),
    .rd_pop(wd_pop),
    .rd_data(wd_rd_data),
    .rd_empty(wd_empty),
    .rd_count()
  );

  logic                hq_push;
  logic [HQ_WIDTH-1:0] hq_wr_data;
  logic                hq_full;
  logic [3:0]          hq_free;
  logic                hq_pop;
  logic [HQ_WIDTH-1:0] hq_rd_data;
  logic                hq_empty;

  fbc_cdc_fifo #(
    .WIDTH(HQ_WIDTH),
    .DEPTH(HQ_DEPTH)
  ) u_host_queue (
    .test_enable(scan_en),
    .wr_clk(core_clk),
    .wr_run(core_link_run),
    .wr_clear(core_link_clear),
    .wr_push(hq_push),
    .wr_data(hq_wr_data),
    .wr_full(hq_full),
    .wr_free(hq_free),
    .wr_ptr(),
    .wr_rd_ptr_seen(),
    .rd_clk(mem_clk),
    .rd_run(mem_link_run),
    .rd_clear(mem_link_clear),
    .rd_pop(hq_pop),
    .rd_data(hq_rd_data),
    .rd_empty(hq_empty),
    .rd_count()
  );

  logic                dq_push;
  logic [DQ_WIDTH-1:0] dq_wr_data;
  logic                dq_full;
  logic                dq_pop;
  logic [DQ_WIDTH-1:0] dq_rd_data;
  logic                dq_empty;

  fbc_cdc_fifo #(
    .WIDTH(DQ_WIDTH),
    .DEPTH(DQ_DEPTH)
  ) u_display_queue (
    .test_enable(scan_en),
    .wr_clk(core_clk),
    .wr_run(core_link_run),
    .wr_clear(core_link_clear),
    .wr_push(dq_push),
    .wr_data(dq_wr_data),
    .wr_full(dq_full),
    .wr_free(),
    .wr_ptr(),
    .wr_rd_ptr_seen(),
    .rd_clk(mem_clk),
    .rd_run(mem_link_run),
    .rd_clear(mem_link_clear),
    .rd_pop(dq_pop),
    .rd_data(dq_rd_data),
    .rd_empty(dq_empty),
    .rd_count()
  );

  // Memory to core read return
  logic                rr_push;
  logic [RR_WIDTH-1:0] rr_wr_data;
  logic [RR_POINTER_BITS-1:0] rr_free;
  logic [RR_POINTER_BITS-1:0] rr_ptr;
  logic [RR_POINTER_BITS-1:0] rr_rd_ptr_seen;
  logic                rr_pop;
  logic [RR_WIDTH-1:0] rr_rd_data;
  logic                rr_empty;

  fbc_cdc_fifo #(
    .WIDTH(RR_WIDTH),
    .DEPTH(RR_DEPTH)
  ) u_read_return (
    .test_enable(scan_en),
    .wr_clk(mem_clk),
    .wr_run(mem_link_run),
    .wr_clear(mem_link_clear),
    .wr_push(rr_push),
    .wr_data(rr_wr_data),
    .wr_full(),
    .wr_free(rr_free),
    .wr_ptr(rr_ptr),
    .wr_rd_ptr_seen(rr_rd_ptr_seen),
    .rd_clk(core_clk),
    .rd_run(core_link_run),
    .rd_clear(core_link_clear),
    .rd_pop(rr_pop),
    .rd_data(rr_rd_data),
    .rd_empty(rr_empty),
    .rd_count()
  );

  // Pipeline ports
  logic        port_open;
  logic        wr_valid;
  logic        wr_ready;
  logic [25:3] wr_addr;
  logic [63:0] wr_data;
  logic [7:0]  wr_be;
  logic [1:0]  wr_held;
  logic        rd_valid;
  logic        rd_busy;
  logic [25:3] rd_addr;
  logic        rd_held;

  assign port_open = core_link_run && mem_ready;

  fbc_pipe_in u_pipe_in (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .port_open(port_open),
    .misaligned_clear(misaligned_clear),
    .misaligned_sticky(misaligned),
    .pipe_wr_valid(pipe_wr_valid),
    .pipe_wr_ready(pipe_wr_ready),
    .pipe_wr_addr(pipe_wr_addr),
    .pipe_wr_data(pipe_wr_data),
    .pipe_wr_be(pipe_wr_be),
    .pipe_rd_valid(pipe_rd_valid),
    .pipe_rd_ready(pipe_rd_ready),
    .pipe_rd_addr(pipe_rd_addr),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_be(wr_be),
    .wr_held(wr_held),
    .rd_valid(rd_valid),
    .rd_busy(rd_busy),
    .rd_addr(rd_addr),
    .rd_held(rd_held)
  );

  // Write-combining buffer
  logic       rsv_ok;
  logic       rsv_take;
  logic [1:0] rsv_beat;

  fbc_wcb #(
    .WCB_LINES(WCB_LINES)
  ) u_wcb (
    .clk(core_clk),
    .test_enable(scan_en),
    .rst_n(core_rst_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_be(wr_be),
    .wr_held(wr_held),
    .rd_valid(rd_valid),
    .rd_busy(rd_busy),
    .rd_addr(rd_addr),
    .rd_held(rd_held),
    .wr_run(core_link_run),
    .link_lost(1'b0),
    .pq_push(pq_push),
    .pq_data(pq_wr_data),
    .pq_full(pq_full),
    .wd_push(wd_push),
    .wd_data(wd_wr_data),
    .wd_free(wd_free),
    .rsv_ok(rsv_ok),
    .rsv_take(rsv_take),
    .rsv_beat(rsv_beat),
    .mask_commit(mask_commit),
    .mask_value(mask_value),
    .flush_request(flush_request),
    .clear_request(clear_request),
    .idle_limit(idle_limit),
    .flush_busy(flush_busy),
    .clear_pending(clear_pending),
    .marker_room(marker_room)
  );

  // Clears past the marker queue
  logic [CLEAR_COUNT_BITS-1:0] clears_done_gray;

  fbc_clear_count u_clear_count (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .link_run(core_link_run),
    .link_clear(core_link_clear),
    .pq_push(pq_push),
    .pq_full(pq_full),
    .pq_data(pq_wr_data),
    .clears_done_gray(clears_done_gray),
    .clears_outstanding(clears_outstanding)
  );

  // Display address generator
  logic disp_rsv_ok;
  logic disp_rsv_take;

  fbc_display u_display (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .link_run(core_link_run),
    .enable(disp_enable),
    .base(disp_base),
    .pitch(disp_pitch),
    .width(disp_width),
    .height(disp_height),
    .disp_frame(disp_frame),
    .disp_flush(disp_flush),
    .disp_rsv_ok(disp_rsv_ok),
    .disp_rsv_take(disp_rsv_take),
    .dq_push(dq_push),
    .dq_data(dq_wr_data),
    .dq_full(dq_full)
  );

  // Host transfers
  logic        host_rsv_ok;
  logic        host_rsv_take;
  logic        host_read_start;
  logic [15:0] host_read_length;
  logic        host_read_busy;

  fbc_host u_host (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .link_run(core_link_run),
    .mem_ready(mem_ready),
    .start(host_start),
    .read_direction(host_read),
    .start_line(host_line),
    .length(host_length),
    .busy(host_busy),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_data(host_wr_data),
    .hq_push(hq_push),
    .hq_data(hq_wr_data),
    .hq_full(hq_full),
    .hq_free(hq_free),
    .host_rsv_ok(host_rsv_ok),
    .host_rsv_take(host_rsv_take),
    .read_start(host_read_start),
    .read_length(host_read_length),
    .read_busy(host_read_busy)
  );

  // Read buffers
  fbc_read_bufs u_read_bufs (
    .clk(core_clk),
    .test_enable(scan_en),
    .rst_n(core_rst_n),
    .link_run(core_link_run),
    .rr_data(rr_rd_data),
    .rr_empty(rr_empty),
    .rr_pop(rr_pop),
    .rsv_ok(rsv_ok),
    .rsv_take(rsv_take),
    .rsv_beat(rsv_beat),
    .disp_rsv_ok(disp_rsv_ok),
    .disp_rsv_take(disp_rsv_take),
    .disp_frame(disp_frame),
    .disp_flush(disp_flush),
    .host_rsv_ok(host_rsv_ok),
    .host_rsv_take(host_rsv_take),
    .host_read_start(host_read_start),
    .host_read_length(host_read_length),
    .host_read_busy(host_read_busy),
    .pipe_rdata_valid(pipe_rdata_valid),
    .pipe_rdata_ready(pipe_rdata_ready),
    .pipe_rdata(pipe_rdata),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data)
  );

  // Memory domain
  fbc_mem_side u_mem_side (
    .clk(mem_clk),
    .test_enable(scan_en),
    .rst_n(mem_rst_n),
    .link_run(mem_link_run),
    .link_clear(mem_link_clear),
    .pq_rd_pop(pq_pop),
    .pq_rd_data(pq_rd_data),
    .pq_rd_empty(pq_empty),
    .wd_rd_pop(wd_pop),
    .wd_rd_data(wd_rd_data),
    .wd_rd_empty(wd_empty),
    .hq_rd_pop(hq_pop),
    .hq_rd_data(hq_rd_data),
    .hq_rd_empty(hq_empty),
    .dq_rd_pop(dq_pop),
    .dq_rd_data(dq_rd_data),
    .dq_rd_empty(dq_empty),
    .rr_wr_push(rr_push),
    .rr_wr_data(rr_wr_data),
    .rr_wr_free(rr_free),
    .rr_wr_ptr(rr_ptr),
    .rr_wr_rd_ptr_seen(rr_rd_ptr_seen),
    .acc_valid(mem_acc_valid),
    .acc_write(mem_acc_write),
    .acc_addr(mem_acc_addr),
    .acc_wdata(mem_acc_wdata),
    .acc_rdata(mem_acc_rdata),
    .mem_initialized(mem_initialized),
    .clears_done_gray(clears_done_gray),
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
    .dfi_rddata(dfi_rddata)
  );

endmodule
