// Dual-clock Gray FIFO

module fbc_cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     test_enable,
  input  logic                     wr_clk,
  input  logic                     wr_run,
  input  logic                     wr_clear,
  input  logic                     wr_push,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_full,
  output logic [$clog2(DEPTH):0]   wr_free,
  output logic [$clog2(DEPTH):0]   wr_ptr,
  output logic [$clog2(DEPTH):0]   wr_rd_ptr_seen,
  input  logic                     rd_clk,
  input  logic                     rd_run,
  input  logic                     rd_clear,
  input  logic                     rd_pop,
  output logic [WIDTH-1:0]         rd_data,
  output logic                     rd_empty,
  output logic [$clog2(DEPTH):0]   rd_count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // Words on gated clocks of their own
  // A packed array, not a memory, because the mutant prover leaves a memory with a clock per word unmapped.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  /* verilator lint_on MULTIDRIVEN */

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_binary_seen;
  logic [POINTER_BITS-1:0] used_by_writer;
  logic                    push;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] write_binary_seen;
  logic [POINTER_BITS-1:0] used_by_reader;
  logic                    pop;

  // Convert Gray to binary
  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Write side occupancy
  assign read_binary_seen = gray_to_binary(read_gray_seen);
  assign used_by_writer = write_binary - read_binary_seen;
  assign wr_full = !wr_run || (used_by_writer[INDEX_BITS] == 1'b1);
  assign wr_free = wr_run ? POINTER_BITS'(DEPTH) - used_by_writer : '0;
  assign wr_ptr = write_binary;
  assign wr_rd_ptr_seen = read_binary_seen;
  assign push = wr_push && !wr_full;
  assign write_binary_next = write_binary + POINTER_BITS'(push);

  // Store the word
  // Each word's gate opens only for a push at its index.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic load;
    logic word_clk;

    assign load = push && (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(i));

    fbc_clock_gate u_gate (
      .clk(wr_clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage[i] <= wr_data;
    end
  end

  // Advance the write pointer
  // A reset asserts at any time, so the word and the binary pointer of a push
  // in its last cycle may be left half written. The reader is therefore shown
  // only a pointer that settled a cycle earlier, and none while wr_run is low.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      if (wr_run) begin
        write_gray <= write_binary ^ (write_binary >> 1);
      end
    end
  end

  fbc_sync #(
    .WIDTH(POINTER_BITS),
    .SYNCHRONOUS_CLEAR(1'b1)
  ) u_read_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_run),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // Read side occupancy
  assign write_binary_seen = gray_to_binary(write_gray_seen);
  assign used_by_reader = write_binary_seen - read_binary;
  assign rd_empty = !rd_run || (used_by_reader == '0);
  assign rd_count = rd_run ? used_by_reader : '0;
  assign rd_data = storage[read_binary[INDEX_BITS-1:0]];
  assign pop = rd_pop && !rd_empty;
  assign read_binary_next = read_binary + POINTER_BITS'(pop);

  // Advance the read pointer
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  fbc_sync #(
    .WIDTH(POINTER_BITS),
    .SYNCHRONOUS_CLEAR(1'b1)
  ) u_write_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_run),
    .d(write_gray),
    .q(write_gray_seen)
  );

endmodule
