// Read return routing and credits

module fbc_seq_returns
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_run,

  input  logic                 enq_valid,
  input  logic [1:0]           enq_type,
  input  logic [1:0]           enq_dest,
  input  logic                 read_done,
  input  logic                 read_issue,
  input  logic                 read_merge,
  input  logic                 read_credit,
  input  logic [1:0]           read_dest,
  input  logic                 read_buffer,

  input  logic                 capture_valid,
  input  logic [63:0]          capture_data,

  output logic                 rr_wr_push,
  output logic [RR_WIDTH-1:0]  rr_wr_data,
  input  logic [RR_POINTER_BITS-1:0] rr_wr_free,
  input  logic [RR_POINTER_BITS-1:0] rr_wr_ptr,
  input  logic [RR_POINTER_BITS-1:0] rr_wr_rd_ptr_seen,

  output logic                 merge_valid,
  output logic                 merge_buffer,
  output logic [1:0]           merge_beat,
  output logic [63:0]          merge_data,

  output logic                 credit_ok,
  output logic                 host_busy
);

  localparam int TAGS = 8;
  localparam logic [1:0] CYCLE_READ = 2'd0;

  // Tags of READ bursts in flight, in issue order
  logic [TAGS-1:0] tag_push;
  logic [TAGS-1:0] tag_merge;
  logic [TAGS-1:0] tag_credit;
  logic [TAGS-1:0][1:0] tag_dest;
  logic [TAGS-1:0] tag_buffer;
  logic [2:0] tag_write;
  logic [2:0] tag_read;
  logic [1:0] beat;
  logic head_push;
  logic head_merge;
  logic head_credit;
  logic head_last;

  // Return credits
  logic [2:0] queued_reads;
  logic [2:0] queued_next;
  logic [RR_POINTER_BITS-1:0] in_flight;
  logic [RR_POINTER_BITS-1:0] in_flight_next;
  logic [6:0] reserved_next;
  logic credit_beat;
  logic [1:0] credit_delay;
  logic enq_read;

  // Host burst in the return FIFO
  logic host_reserved;
  logic host_in_fifo;
  logic [RR_POINTER_BITS-1:0] host_end;
  logic [RR_POINTER_BITS-1:0] host_distance;
  logic host_last_push;

  assign head_push = tag_push[tag_read];
  assign head_merge = tag_merge[tag_read];
  assign head_credit = tag_credit[tag_read];
  assign head_last = capture_valid && (beat == 2'd3);

  // Record each READ and retire it after four beats
  // While the link is down, tags keep their credit but lose their target, so data of an old request is never delivered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_push <= '0;
      tag_merge <= '0;
      tag_credit <= '0;
      tag_dest <= '0;
      tag_buffer <= '0;
      tag_write <= '0;
      tag_read <= '0;
      beat <= '0;
    end else begin
      if (read_issue) begin
        tag_push[tag_write] <= !read_merge;
        tag_merge[tag_write] <= read_merge;
        tag_credit[tag_write] <= read_credit;
        tag_dest[tag_write] <= read_dest;
        tag_buffer[tag_write] <= read_buffer;
        tag_write <= tag_write + 1'b1;
      end
      if (!link_run) begin
        tag_push <= '0;
        tag_merge <= '0;
      end
      if (capture_valid) begin
        beat <= beat + 1'b1;
      end
      if (head_last) begin
        tag_read <= tag_read + 1'b1;
      end
    end
  end

  // Route the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_wr_push <= 1'b0;
      rr_wr_data <= '0;
      merge_valid <= 1'b0;
      merge_buffer <= '0;
      merge_beat <= '0;
      merge_data <= '0;
      credit_beat <= 1'b0;
      credit_delay <= '0;
      host_last_push <= 1'b0;
    end else begin
      rr_wr_push <= capture_valid && head_push && link_run;
      rr_wr_data <= {tag_dest[tag_read], capture_data};
      merge_valid <= capture_valid && head_merge && link_run;
      merge_buffer <= tag_buffer[tag_read];
      merge_beat <= beat;
      merge_data <= capture_data;
      credit_beat <= capture_valid && head_credit;
      credit_delay <= {credit_delay[0], credit_beat};
      host_last_push <= head_last && head_push && link_run && (tag_dest[tag_read] == DEST_HOST);
    end
  end

  // Reserve return space when a read enters the command queue
  // A beat's credit comes back two cycles after its push, so the writer's free count has already seen the push.
  assign enq_read = enq_valid && (enq_type == CYCLE_READ);

  always_comb begin
    queued_next = queued_reads;
    if (!link_run) begin
      queued_next = '0;
    end else if (enq_read && !read_done) begin
      queued_next = queued_reads + 1'b1;
    end else if (!enq_read && read_done) begin
      queued_next = queued_reads - 1'b1;
    end

    in_flight_next = in_flight;
    if (read_issue && read_credit) begin
      in_flight_next = in_flight_next + RR_POINTER_BITS'(4);
    end
    if (credit_delay[1]) begin
      in_flight_next = in_flight_next - 1'b1;
    end
  end

  assign reserved_next = 7'(in_flight_next) + {2'b00, queued_next, 2'b00} + 7'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_reads <= '0;
      in_flight <= '0;
      credit_ok <= 1'b0;
    end else begin
      queued_reads <= queued_next;
      in_flight <= in_flight_next;
      credit_ok <= link_run && (7'(rr_wr_free) >= reserved_next);
    end
  end

  // Keep at most one host burst in the return FIFO
  // The burst has drained when the reader's pointer reaches or passes the pointer after its last beat.
  assign host_distance = host_end - rr_wr_rd_ptr_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_reserved <= 1'b0;
      host_in_fifo <= 1'b0;
      host_end <= '0;
    end else if (!link_run) begin
      host_reserved <= 1'b0;
      host_in_fifo <= 1'b0;
    end else begin
      if (enq_valid && (enq_type == CYCLE_READ) && (enq_dest == DEST_HOST)) begin
        host_reserved <= 1'b1;
      end
      if (host_last_push) begin
        host_reserved <= 1'b0;
        host_in_fifo <= 1'b1;
        host_end <= rr_wr_ptr + 1'b1;
      end else if (host_in_fifo && ((host_distance == '0) || (host_distance > RR_POINTER_BITS'(RR_DEPTH)))) begin
        host_in_fifo <= 1'b0;
      end
    end
  end

  assign host_busy = host_reserved || host_in_fifo;

endmodule
