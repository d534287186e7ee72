// Pipeline request ports

module fbc_pipe_in (
  input  logic clk,
  input  logic rst_n,

  input  logic port_open,
  input  logic misaligned_clear,
  output logic misaligned_sticky,

  input  logic pipe_wr_valid,
  output logic pipe_wr_ready,
  input  logic [25:0] pipe_wr_addr,
  input  logic [63:0] pipe_wr_data,
  input  logic [7:0] pipe_wr_be,

  input  logic pipe_rd_valid,
  output logic pipe_rd_ready,
  input  logic [25:0] pipe_rd_addr,

  output logic wr_valid,
  input  logic wr_ready,
  output logic [25:3] wr_addr,
  output logic [63:0] wr_data,
  output logic [7:0] wr_be,
  output logic [1:0] wr_held,

  output logic rd_valid,
  input  logic rd_busy,
  output logic [25:3] rd_addr,
  output logic rd_held
);

  logic write_accept;
  logic write_pop;
  logic read_accept;
  logic read_pop;

  // Write head and skid registers
  logic write_head_valid;
  logic write_skid_valid;
  logic write_head_load;
  logic write_skid_load;
  logic write_skid_valid_next;
  logic write_head_valid_next;
  logic [25:3] write_skid_addr;
  logic [63:0] write_skid_data;
  logic [7:0] write_skid_be;

  // Read register
  logic read_head_valid;
  logic read_head_valid_next;
  logic [1:0] read_head_ahead;
  logic [1:0] read_head_ahead_next;
  logic [1:0] writes_held_next;

  // Misaligned address capture
  logic [2:0] write_low_bits;
  logic [2:0] read_low_bits;
  logic write_taken;
  logic read_taken;

  assign write_accept = pipe_wr_valid & pipe_wr_ready;
  assign read_accept = pipe_rd_valid & pipe_rd_ready;
  assign write_pop = write_head_valid & wr_ready;
  assign read_pop = rd_valid;

  // Steer an accepted write to the head or, behind a stalled head, to the skid
  always_comb begin
    write_head_load = 1'b0;
    write_skid_load = 1'b0;
    write_skid_valid_next = write_skid_valid;
    write_head_valid_next = write_head_valid;
    if (write_skid_valid) begin
      if (write_pop) begin
        write_head_load = 1'b1;
        write_skid_valid_next = 1'b0;
      end
    end else if (write_accept) begin
      if (!write_head_valid || write_pop) begin
        write_head_load = 1'b1;
        write_head_valid_next = 1'b1;
      end else begin
        write_skid_load = 1'b1;
        write_skid_valid_next = 1'b1;
      end
    end else if (write_pop) begin
      write_head_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_head_valid <= 1'b0;
      write_skid_valid <= 1'b0;
      pipe_wr_ready <= 1'b0;
    end else begin
      write_head_valid <= write_head_valid_next;
      write_skid_valid <= write_skid_valid_next;
      pipe_wr_ready <= port_open & !write_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_head_load) begin
      if (write_skid_valid) begin
        wr_addr <= write_skid_addr;
        wr_data <= write_skid_data;
        wr_be <= write_skid_be;
      end else begin
        wr_addr <= pipe_wr_addr[25:3];
        wr_data <= pipe_wr_data;
        wr_be <= pipe_wr_be;
      end
    end
    if (write_skid_load) begin
      write_skid_addr <= pipe_wr_addr[25:3];
      write_skid_data <= pipe_wr_data;
      write_skid_be <= pipe_wr_be;
    end
  end

  assign wr_valid = write_head_valid;
  assign wr_held = {1'b0, write_head_valid} + {1'b0, write_skid_valid};

  // Count the writes that a new read must wait for
  assign writes_held_next = {1'b0, write_head_valid_next} + {1'b0, write_skid_valid_next};

  // Count down the older writes that the read waits for
  always_comb begin
    read_head_valid_next = read_head_valid;
    read_head_ahead_next = read_head_ahead;
    if (read_accept) begin
      read_head_valid_next = 1'b1;
      read_head_ahead_next = writes_held_next;
    end else if (read_pop) begin
      read_head_valid_next = 1'b0;
    end else if (write_pop && read_head_ahead != 2'd0) begin
      read_head_ahead_next = read_head_ahead - 2'd1;
    end
  end

  // Offer a read once every write accepted with or before it has left, and take the next one only
  // after the combining buffer has queued it. A read offered while the buffer is busy would let
  // later writes pass it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_head_valid <= 1'b0;
      read_head_ahead <= 2'd0;
      rd_valid <= 1'b0;
      pipe_rd_ready <= 1'b0;
    end else begin
      read_head_valid <= read_head_valid_next;
      read_head_ahead <= read_head_ahead_next;
      rd_valid <= read_head_valid_next && read_head_ahead_next == 2'd0;
      pipe_rd_ready <= port_open & !read_head_valid_next & !rd_busy;
    end
  end

  assign rd_held = read_head_valid;

  always_ff @(posedge clk) begin
    if (read_accept) begin
      rd_addr <= pipe_rd_addr[25:3];
    end
  end

  // Misaligned status
  always_ff @(posedge clk) begin
    write_low_bits <= pipe_wr_addr[2:0];
    read_low_bits <= pipe_rd_addr[2:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_taken <= 1'b0;
      read_taken <= 1'b0;
      misaligned_sticky <= 1'b0;
    end else begin
      write_taken <= write_accept;
      read_taken <= read_accept;
      misaligned_sticky <= (misaligned_sticky & !misaligned_clear)
                           | (write_taken & (|write_low_bits))
                           | (read_taken & (|read_low_bits));
    end
  end

endmodule
