// Register ring node

module fbc_ring
  import fbc_pkg::*;
#(
  parameter logic [5:0] NODE_ID = RING_NODE_ID
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic        core_start,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  output logic        mem_start,
  input  logic        mem_busy,
  input  logic        mem_done,
  input  logic [31:0] mem_rdata
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_COLLECT = 2'd1;
  localparam logic [1:0] STATE_ISSUE = 2'd2;
  localparam logic [1:0] STATE_WAIT = 2'd3;

  logic [2:0]  byte_index;
  logic [1:0]  state;
  logic        frame_read;
  logic        frame_head;
  logic        for_this_node;
  logic        accepted;
  logic        refused;
  logic        head_refused;
  logic        refused_memory;
  logic        memory_resend;
  logic        substitute;
  logic [31:0] posted_data;
  logic [7:0]  posted_byte;
  logic [7:0]  out_byte;
  logic        to_core;
  logic        to_mem;
  logic        target_busy;

  // Count bytes of the frame
  // A sixth byte and anything after it in one valid run is passed on untouched.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= '0;
    end else if (!ring_in_valid) begin
      byte_index <= '0;
    end else if (byte_index != 3'd6) begin
      byte_index <= byte_index + 1'b1;
    end
  end

  // Decide on the frame head
  // A core write is left to its handshake, where it can wait for marker room without a time limit. The head
  // carries no address, so while the write waits a frame is refused once, and its resend is taken when the
  // refused frame addressed the memory block. The memory registers thus stay writable.
  assign frame_head = ring_in_valid && (byte_index == 3'd0);
  assign for_this_node = ring_in_data[5:0] == NODE_ID
                      && (ring_in_data[7:6] == RING_OP_WRITE || ring_in_data[7:6] == RING_OP_READ);
  assign accepted = frame_head && for_this_node && (state == STATE_IDLE) && (!core_busy || memory_resend);
  assign refused = frame_head && for_this_node && !accepted;

  // Note the block of each refused frame
  // A run cut short before its sixth byte leaves the note as it was.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      head_refused <= 1'b0;
      refused_memory <= 1'b0;
      memory_resend <= 1'b0;
    end else begin
      if (frame_head) begin
        head_refused <= refused;
      end
      if (ring_in_valid && byte_index == 3'd1) begin
        refused_memory <= !ring_in_data[7];
      end
      if (accepted) begin
        memory_resend <= 1'b0;
      end else if (ring_in_valid && byte_index == 3'd5 && head_refused) begin
        memory_resend <= refused_memory;
      end
    end
  end

  // Pick the posted read byte, most significant first
  always_comb begin
    case (byte_index)
      3'd2: posted_byte = posted_data[31:24];
      3'd3: posted_byte = posted_data[23:16];
      3'd4: posted_byte = posted_data[15:8];
      default: posted_byte = posted_data[7:0];
    endcase
  end

  assign substitute = frame_read && (state == STATE_COLLECT)
                   && (byte_index >= 3'd2) && (byte_index <= 3'd5);

  always_comb begin
    if (refused) begin
      out_byte = {RING_OP_REFUSED, ring_in_data[5:0]};
    end else if (substitute) begin
      out_byte = posted_byte;
    end else begin
      out_byte = ring_in_data;
    end
  end

  // Forward every byte one cycle later
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_byte;
    end
  end

  // Collect the access fields
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_read <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      if (accepted) begin
        frame_read <= ring_in_data[7:6] == RING_OP_READ;
      end
      if (state == STATE_COLLECT && ring_in_valid) begin
        case (byte_index)
          3'd1: access_addr <= ring_in_data;
          3'd2: access_wdata[31:24] <= ring_in_data;
          3'd3: access_wdata[23:16] <= ring_in_data;
          3'd4: access_wdata[15:8] <= ring_in_data;
          3'd5: access_wdata[7:0] <= ring_in_data;
          default: ;
        endcase
      end
    end
  end

  assign access_write = !frame_read;

  // Route by address block
  assign to_core = access_addr[7:6] == BLOCK_CORE;
  assign to_mem = !access_addr[7];
  assign core_start = (state == STATE_ISSUE) && to_core && !core_busy;
  assign mem_start = (state == STATE_ISSUE) && to_mem;
  assign target_busy = (to_core && core_busy) || (to_mem && mem_busy);

  // Step the access
  // A frame cut short before its sixth byte is abandoned. The unmapped block
  // 0xC0 to 0xFF completes at once, and a read there returns zero. A core
  // write frees the node once started, and a core frame taken as a memory
  // resend waits in ISSUE for the earlier core write.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accepted) begin
            state <= STATE_COLLECT;
          end
        end
        STATE_COLLECT: begin
          if (!ring_in_valid) begin
            state <= STATE_IDLE;
          end else if (byte_index == 3'd5) begin
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (to_core && core_busy) begin
            state <= STATE_ISSUE;
          end else if (to_mem || (to_core && frame_read)) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (!target_busy) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Keep the last completed read
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      posted_data <= '0;
    end else if (frame_read) begin
      if (state == STATE_ISSUE && !to_core && !to_mem) begin
        posted_data <= '0;
      end else if (state == STATE_WAIT && to_core && core_done) begin
        posted_data <= core_rdata;
      end else if (state == STATE_WAIT && to_mem && mem_done) begin
        posted_data <= mem_rdata;
      end
    end
  end

endmodule
