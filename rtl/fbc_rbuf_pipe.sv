// Pipeline read return buffer

module fbc_rbuf_pipe (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        rsv_take,
  input  logic [1:0]  rsv_beat,
  output logic        rsv_ok,
  output logic        pipe_rdata_valid,
  input  logic        pipe_rdata_ready,
  output logic [63:0] pipe_rdata
);

  localparam int DEPTH = 256;
  localparam int OUTSTANDING = 32;

  logic [1:0] burst_beat;
  logic [1:0] wanted_beat [OUTSTANDING];
  logic [4:0] wanted_head;
  logic [4:0] wanted_tail;
  logic [5:0] pending;
  logic [5:0] pending_next;
  logic [8:0] reserved;
  logic [8:0] reserved_next;
  logic keep;
  logic burst_end;

  logic fill_valid;
  logic [63:0] fill_data;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic issue;
  logic can_issue;
  logic [31:0] low_rdata;
  logic [31:0] high_rdata;

  // Pick the requested word of each burst
  // Only one word of each four-beat burst is kept, so a read occupies one
  // entry and the wanted beat waits in a small queue in request order.
  assign keep = beat_valid && (pending != 6'd0) && (burst_beat == wanted_beat[wanted_head]);
  assign burst_end = beat_valid && (pending != 6'd0) && (burst_beat == 2'd3);

  // Count reservations
  // The space check leaves out this cycle's arrivals and reads, which keeps
  // return data off the path at the cost of one cycle at a full buffer.
  assign pending_next = pending + {5'b0, rsv_take} - {5'b0, burst_end};
  assign reserved_next = reserved + {8'b0, rsv_take} - {8'b0, issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_beat <= 2'd0;
      wanted_head <= 5'd0;
      wanted_tail <= 5'd0;
      pending <= 6'd0;
      reserved <= 9'd0;
      rsv_ok <= 1'b0;
    end else if (clear) begin
      burst_beat <= 2'd0;
      wanted_head <= 5'd0;
      wanted_tail <= 5'd0;
      pending <= 6'd0;
      reserved <= 9'd0;
      rsv_ok <= 1'b0;
    end else begin
      if (beat_valid) begin
        burst_beat <= burst_beat + 2'd1;
      end
      if (rsv_take) begin
        wanted_tail <= wanted_tail + 5'd1;
      end
      if (burst_end) begin
        wanted_head <= wanted_head + 5'd1;
      end
      pending <= pending_next;
      reserved <= reserved_next;
      rsv_ok <= (reserved + {8'b0, rsv_take} < 9'(DEPTH)) && (pending + {5'b0, rsv_take} < 6'(OUTSTANDING));
    end
  end

  always_ff @(posedge clk) begin
    if (rsv_take) begin
      wanted_beat[wanted_tail] <= rsv_beat;
    end
  end

  // Stage the kept word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (clear) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= keep;
    end
  end

  // Load the data every cycle, so the pop decision drives only the valid flag.
  always_ff @(posedge clk) begin
    fill_data <= beat_data;
  end

  // Move the pointers
  assign issue = (write_pointer != read_pointer) && can_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
    end else if (clear) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
    end else begin
      if (fill_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // Return memories
  /* verilator lint_off PINCONNECTEMPTY */
  // The fill port only writes, so its read data is left open.
  fbc_sram_32x256 u_low (
    .clk(clk),
    .test_enable(test_enable),
    .p0_enable(fill_valid),
    .p0_write(1'b1),
    .p0_wmask(4'hF),
    .p0_addr(write_pointer[7:0]),
    .p0_wdata(fill_data[31:0]),
    .p0_rdata(),
    .p1_enable(issue),
    .p1_addr(read_pointer[7:0]),
    .p1_rdata(low_rdata)
  );

  fbc_sram_32x256 u_high (
    .clk(clk),
    .test_enable(test_enable),
    .p0_enable(fill_valid),
    .p0_write(1'b1),
    .p0_wmask(4'hF),
    .p0_addr(write_pointer[7:0]),
    .p0_wdata(fill_data[63:32]),
    .p0_rdata(),
    .p1_enable(issue),
    .p1_addr(read_pointer[7:0]),
    .p1_rdata(high_rdata)
  );

  // Drain to the port
  fbc_rbuf_drain #(
    .WIDTH(64)
  ) u_drain (
    .clk(clk),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .clear(clear),
    .stop(1'b0),
    .issue(issue),
    .sram_data({high_rdata, low_rdata}),
    .can_issue(can_issue),
    .idle(),
    .out_valid(pipe_rdata_valid),
    .out_ready(pipe_rdata_ready),
    .out_data(pipe_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
