// Host port driver and checker

`timescale 1ns/1ps

module fbc_tb_host
  import fbc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [31:0] rd_data
);

  bit enabled = 0;
  longint cycle = 0;
  bit reset_at_edge = 0;

  // Write transfer
  bit [31:0] write_words[$];
  bit [25:0] write_address = '0;
  int write_index = 0;
  bit write_started = 0;
  bit write_ready_seen = 0;
  bit write_offered = 0;
  int write_grace = 0;
  bit model_writes = 1;

  // Read transfer
  bit [25:0] read_address = '0;
  int read_length = 0;
  int read_index = 0;
  bit read_transfer_seen = 0;
  bit [31:0] read_data_seen = '0;
  int rd_ready_percent = 100;
  int read_wrong = 0;

  initial begin
    wr_valid = 0;
    wr_data = '0;
    rd_ready = 0;
  end

  // Offer the data before the transfer starts, so that an early ready shows
  function automatic void prepare_write(bit [25:0] address, bit [31:0] words[$]);
    write_address = address;
    write_words = words;
    write_index = 0;
    write_started = 0;
  endfunction

  function automatic void start_write();
    write_started = 1;
    write_grace = 0;
  endfunction

  function automatic bit write_done();
    return write_index >= write_words.size();
  endfunction

  function automatic void expect_read(bit [25:0] address, int length);
    read_address = address;
    read_length = length;
    read_index = 0;
  endfunction

  function automatic bit read_done();
    return read_index >= read_length;
  endfunction

  function automatic void accept_write();
    word_t word;
    bit [25:0] byte_address;
    byte_address = write_address + 26'(4 * write_index);
    word = byte_address[25:3];
    if (model_writes) begin
      reference::plain_write(word, {write_words[write_index], write_words[write_index]},
                             byte_address[2] ? 8'hF0 : 8'h0F);
    end
    write_index++;
  endfunction

  function automatic void check_read(bit [31:0] value);
    bit [25:0] byte_address;
    word_t word;
    if (read_index >= read_length) begin
      fail($sformatf("host read word %h beyond the transfer length", value));
      return;
    end
    byte_address = read_address + 26'(4 * read_index);
    word = byte_address[25:3];
    if (!reference::may_read_half(word, byte_address[2], value)) begin
      read_wrong++;
      if (read_wrong <= 8) begin
        fail($sformatf("host read word %0d at byte %h is %h, expected a half of%s", read_index, byte_address, value,
                       reference::stale_text(word)));
      end
    end
    read_index++;
  endfunction

  always @(posedge clk) begin
    reset_at_edge = rst_n;
  end

  always @(negedge clk) begin
    cycle++;
    if (enabled) begin
      if (write_offered && write_ready_seen && reset_at_edge) begin
        if (!write_started) fail("host write word taken before the transfer started");
        accept_write();
      end
      if (read_transfer_seen && reset_at_edge) check_read(read_data_seen);

      write_offered = write_index < write_words.size();
      wr_valid = write_offered;
      if (write_offered) wr_data = write_words[write_index];
      rd_ready = rd_ready_percent >= 100 || random_range(0, 99) < rd_ready_percent;

      write_ready_seen = wr_ready === 1'b1;
      read_transfer_seen = rd_valid === 1'b1 && rd_ready;
      read_data_seen = rd_data;
      if (write_started && write_done()) begin
        write_grace++;
        if (write_grace > 2) write_started = 0;
      end
      if (!write_started && wr_ready === 1'b1) fail("host_wr_ready high with no write transfer");
      if (rst_n !== 1'b1 && (wr_ready !== 1'b0 || rd_valid !== 1'b0)) begin
        fail("host port ready or valid high while the core domain is in reset");
      end
    end
  end

endmodule
