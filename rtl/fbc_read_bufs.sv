// Core read buffers

module fbc_read_bufs
  import fbc_pkg::*;
(
  input  logic                clk,
  input  logic                test_enable,
  input  logic                rst_n,
  input  logic                link_run,

  input  logic [RR_WIDTH-1:0] rr_data,
  input  logic                rr_empty,
  output logic                rr_pop,

  output logic                rsv_ok,
  input  logic                rsv_take,
  input  logic [1:0]          rsv_beat,

  output logic                disp_rsv_ok,
  input  logic                disp_rsv_take,
  input  logic                disp_frame,
  input  logic                disp_flush,

  output logic                host_rsv_ok,
  input  logic                host_rsv_take,
  input  logic                host_read_start,
  input  logic [15:0]         host_read_length,
  output logic                host_read_busy,

  output logic                pipe_rdata_valid,
  input  logic                pipe_rdata_ready,
  output logic [63:0]         pipe_rdata,

  output logic                disp_valid,
  input  logic                disp_ready,
  output logic [63:0]         disp_data,

  output logic                host_rd_valid,
  input  logic                host_rd_ready,
  output logic [31:0]         host_rd_data
);

  logic clear;
  logic [1:0] dest;
  logic [63:0] beat_data;
  logic host_can_take;
  logic pipe_beat;
  logic disp_beat;
  logic host_beat;

  // Discard everything while the link is down
  // Reservations and data from before a reset of either side are never
  // answered or are stale, so every counter starts again from zero.
  assign clear = !link_run;

  // Pop the return queue
  // Host beats wait for the skid register, other beats go every cycle.
  // Unknown destinations are popped and dropped.
  assign dest = rr_data[RR_WIDTH-1:RR_WIDTH-2];
  assign beat_data = rr_data[63:0];
  assign rr_pop = link_run && !rr_empty && ((dest != DEST_HOST) || host_can_take);
  assign pipe_beat = rr_pop && (dest == DEST_PIPE);
  assign disp_beat = rr_pop && (dest == DEST_DISP);
  assign host_beat = rr_pop && (dest == DEST_HOST);

  // Pipeline return
  fbc_rbuf_pipe u_pipe (
    .clk(clk),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .clear(clear),
    .beat_valid(pipe_beat),
    .beat_data(beat_data),
    .rsv_take(rsv_take),
    .rsv_beat(rsv_beat),
    .rsv_ok(rsv_ok),
    .pipe_rdata_valid(pipe_rdata_valid),
    .pipe_rdata_ready(pipe_rdata_ready),
    .pipe_rdata(pipe_rdata)
  );

  // Display prefetch
  fbc_rbuf_disp u_disp (
    .clk(clk),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .clear(clear),
    .frame(disp_frame),
    .flush(disp_flush),
    .beat_valid(disp_beat),
    .beat_data(beat_data),
    .rsv_take(disp_rsv_take),
    .rsv_ok(disp_rsv_ok),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data)
  );

  // Host buffer
  fbc_rbuf_host u_host (
    .clk(clk),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .clear(clear),
    .beat_valid(host_beat),
    .beat_data(beat_data),
    .can_take(host_can_take),
    .rsv_take(host_rsv_take),
    .rsv_ok(host_rsv_ok),
    .read_start(host_read_start),
    .read_length(host_read_length),
    .read_busy(host_read_busy),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data)
  );

endmodule
