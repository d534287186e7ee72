// Host read buffer

module fbc_rbuf_host (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        can_take,
  input  logic        rsv_take,
  output logic        rsv_ok,
  input  logic        read_start,
  input  logic [15:0] read_length,
  output logic        read_busy,
  output logic        host_rd_valid,
  input  logic        host_rd_ready,
  output logic [31:0] host_rd_data
);

  localparam int DEPTH = 256;
  localparam int LINE_WORDS = 8;
  localparam logic [8:0] RESERVE_LIMIT = 9'(DEPTH - LINE_WORDS);

  logic skid_valid;
  logic skid_half;
  logic [63:0] skid_data;
  logic [31:0] fill_word;
  logic [31:0] read_word;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] reserved;
  logic [8:0] reserved_next;
  logic [15:0] deliver_left;
  logic skipping;
  logic available;
  logic deliver;
  logic skip;
  logic consume;
  logic can_issue;
  logic drain_idle;

  // Split beats into words
  // The macro takes one 32-bit word a cycle, so a beat sits in the skid
  // register for two cycles and a following host beat waits for the second.
  assign can_take = !skid_valid || skid_half;
  assign fill_word = skid_half ? skid_data[63:32] : skid_data[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_half <= 1'b0;
    end else if (clear) begin
      skid_valid <= 1'b0;
      skid_half <= 1'b0;
    end else if (can_take) begin
      skid_valid <= beat_valid;
      skid_half <= 1'b0;
    end else begin
      skid_half <= 1'b1;
    end
  end

  // Load whenever the register is free, so the pop decision drives only the
  // valid flag.
  always_ff @(posedge clk) begin
    if (can_take) begin
      skid_data <= beat_data;
    end
  end

  // Choose words to deliver or skip
  // Words past the transfer length fill the rest of its last line. They are
  // passed over without a read until the next line boundary.
  assign available = write_pointer != read_pointer;
  assign deliver = available && !skipping && (deliver_left != 16'd0) && can_issue;
  assign skip = available && skipping;
  assign consume = deliver || skip;
  // The space check leaves out this cycle's reads.
  assign reserved_next = reserved + (rsv_take ? 9'(LINE_WORDS) : 9'd0) - {8'b0, consume};
  assign read_busy = (deliver_left != 16'd0) || !drain_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      reserved <= 9'd0;
      rsv_ok <= 1'b0;
      deliver_left <= 16'd0;
      skipping <= 1'b0;
    end else if (clear) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      reserved <= 9'd0;
      rsv_ok <= 1'b0;
      deliver_left <= 16'd0;
      skipping <= 1'b0;
    end else begin
      if (skid_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (consume) begin
        read_pointer <= read_pointer + 9'd1;
      end
      reserved <= reserved_next;
      rsv_ok <= reserved + (rsv_take ? 9'(LINE_WORDS) : 9'd0) <= RESERVE_LIMIT;
      if (read_start) begin
        deliver_left <= read_length;
      end else if (deliver) begin
        deliver_left <= deliver_left - 16'd1;
      end
      if (deliver && (deliver_left == 16'd1) && (read_pointer[2:0] != 3'd7)) begin
        skipping <= 1'b1;
      end else if (skip && (read_pointer[2:0] == 3'd7)) begin
        skipping <= 1'b0;
      end
    end
  end

  // Host memory
  /* verilator lint_off PINCONNECTEMPTY */
  // The fill port only writes, so its read data is left open.
  fbc_sram_32x256 u_words (
    .clk(clk),
    .test_enable(test_enable),
    .p0_enable(skid_valid),
    .p0_write(1'b1),
    .p0_wmask(4'hF),
    .p0_addr(write_pointer[7:0]),
    .p0_wdata(fill_word),
    .p0_rdata(),
    .p1_enable(deliver),
    .p1_addr(read_pointer[7:0]),
    .p1_rdata(read_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Drain to the port
  fbc_rbuf_drain #(
    .WIDTH(32)
  ) u_drain (
    .clk(clk),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .clear(clear),
    .stop(1'b0),
    .issue(deliver),
    .sram_data(read_word),
    .can_issue(can_issue),
    .idle(drain_idle),
    .out_valid(host_rd_valid),
    .out_ready(host_rd_ready),
    .out_data(host_rd_data)
  );

endmodule
