// Display prefetch buffer

module fbc_rbuf_disp (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        frame,
  input  logic        flush,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        rsv_take,
  output logic        rsv_ok,
  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [63:0] disp_data
);

  localparam int DEPTH = 512;
  localparam int LINE_WORDS = 4;
  localparam logic [9:0] RESERVE_LIMIT = 10'(DEPTH - LINE_WORDS);

  logic [9:0] outstanding;
  logic [9:0] outstanding_next;
  logic [9:0] drop;
  logic [9:0] drop_next;
  logic [9:0] reserved;
  logic [9:0] reserved_next;
  logic [9:0] take_words;
  logic [9:0] reserved_bound;
  logic [9:0] outstanding_bound;
  logic arrive;
  logic keep;

  logic fill_valid;
  logic [63:0] fill_data;
  logic fill_write;
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic issue;
  logic can_issue;
  logic [31:0] low_rdata;
  logic [31:0] high_rdata;

  // Sort arriving beats
  // Beats requested before a flush are still on their way and arrive ahead
  // of any later request, so the oldest outstanding beats are the ones dropped.
  assign arrive = beat_valid && (outstanding != 10'd0);
  assign keep = arrive && (drop == 10'd0) && !flush;
  assign take_words = rsv_take ? 10'(LINE_WORDS) : 10'd0;

  // Count reservations and drops
  // A take in the flush cycle belongs to the new frame. The space check
  // leaves out this cycle's arrivals and reads, which keeps return data
  // off the path at the cost of one cycle at a full buffer.
  assign reserved_bound = flush ? take_words : reserved + take_words;
  assign outstanding_bound = outstanding + take_words;

  always_comb begin
    outstanding_next = outstanding + take_words - {9'b0, arrive};
    if (flush) begin
      drop_next = outstanding - {9'b0, arrive};
      reserved_next = take_words;
    end else begin
      drop_next = drop - {9'b0, arrive && (drop != 10'd0)};
      reserved_next = reserved + take_words - {9'b0, issue};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 10'd0;
      drop <= 10'd0;
      reserved <= 10'd0;
      rsv_ok <= 1'b0;
    end else if (clear) begin
      outstanding <= 10'd0;
      drop <= 10'd0;
      reserved <= 10'd0;
      rsv_ok <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      drop <= drop_next;
      reserved <= reserved_next;
      rsv_ok <= (reserved_bound <= RESERVE_LIMIT) && (outstanding_bound <= RESERVE_LIMIT);
    end
  end

  // Stage the kept beat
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
  // A flush abandons the staged beat and everything not yet read.
  assign fill_write = fill_valid && !flush;
  assign issue = (write_pointer != read_pointer) && can_issue && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
    end else if (clear) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
    end else if (flush) begin
      read_pointer <= write_pointer;
    end else begin
      if (fill_write) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  // Prefetch memories
  /* verilator lint_off PINCONNECTEMPTY */
  // The fill port only writes, so its read data is left open.
  fbc_sram_32x512 u_low (
    .clk(clk),
    .test_enable(test_enable),
    .p0_enable(fill_write),
    .p0_write(1'b1),
    .p0_wmask(4'hF),
    .p0_addr(write_pointer[8:0]),
    .p0_wdata(fill_data[31:0]),
    .p0_rdata(),
    .p1_enable(issue),
    .p1_addr(read_pointer[8:0]),
    .p1_rdata(low_rdata)
  );

  fbc_sram_32x512 u_high (
    .clk(clk),
    .test_enable(test_enable),
    .p0_enable(fill_write),
    .p0_write(1'b1),
    .p0_wmask(4'hF),
    .p0_addr(write_pointer[8:0]),
    .p0_wdata(fill_data[63:32]),
    .p0_rdata(),
    .p1_enable(issue),
    .p1_addr(read_pointer[8:0]),
    .p1_rdata(high_rdata)
  );

  // Drain to the port
  // The frame pulse takes the port's valid down at the edge that ends it,
  // a cycle before the flush, so no old word follows the pulse.
  fbc_rbuf_drain #(
    .WIDTH(64)
  ) u_drain (
    .clk(clk),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .clear(clear || flush),
    .stop(frame),
    .issue(issue),
    .sram_data({high_rdata, low_rdata}),
    .can_issue(can_issue),
    .idle(),
    .out_valid(disp_valid),
    .out_ready(disp_ready),
    .out_data(disp_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
