// Core domain registers

module fbc_core_regs
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 acc_valid,
  input  logic                 acc_write,
  input  logic [7:0]           acc_addr,
  input  logic [31:0]          acc_wdata,
  output logic [31:0]          acc_rdata,
  output logic                 acc_hold,

  output logic                 mask_commit,
  output logic [63:0]          mask_value,
  output logic                 flush_request,
  output logic                 clear_request,
  output logic                 misaligned_clear,
  output logic [15:0]          idle_limit,

  output logic [WORD_BITS-1:0] disp_base,
  output logic [15:0]          disp_pitch,
  output logic [15:0]          disp_width,
  output logic [15:0]          disp_height,
  output logic                 disp_enable,

  output logic                 host_start,
  output logic                 host_read,
  output logic [LINE_BITS-1:0] host_line,
  output logic [15:0]          host_length,

  input  logic                 misaligned,
  input  logic                 clear_pending,
  input  logic                 mem_ready,
  input  logic                 flush_busy,
  input  logic                 host_busy,
  input  logic                 marker_room,

  input  logic                 disp_restart,
  input  logic                 disp_valid,
  input  logic                 disp_ready
);

  logic write;
  logic marker_write;
  logic [31:0] mask_low;
  logic [31:0] mask_high;
  logic [31:0] committed_low;
  logic [31:0] read_value;
  logic underrun_armed;
  logic underrun_seen;
  logic underrun_clear;
  logic display_underrun;

  assign write = acc_valid && acc_write;

  // Hold a mask commit or clear start until the marker queue has room
  // The access waits in the handshake, and the ring node refuses frames for core registers meanwhile.
  assign marker_write = acc_write && (acc_addr == REG_BIT_MASK_HI || (acc_addr == REG_CONTROL && acc_wdata[1]));
  assign acc_hold = marker_write && !marker_room;

  // Keep the committed mask apart from the staged low half
  // A write of BIT_MASK_LO alone must not change the mask in use.
  assign mask_value = {mask_high, committed_low};

  // Write the registers
  // Address bits that the map fixes at zero are not stored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_low <= '1;
      mask_high <= '1;
      committed_low <= '1;
      idle_limit <= RESET_WCB_IDLE;
      disp_base <= '0;
      disp_pitch <= RESET_DISP_PITCH;
      disp_width <= RESET_DISP_WIDTH;
      disp_height <= RESET_DISP_HEIGHT;
      disp_enable <= 1'b0;
      host_line <= '0;
      host_length <= 16'd0;
      host_read <= 1'b0;
    end else if (write) begin
      case (acc_addr)
        REG_BIT_MASK_LO: begin
          mask_low <= acc_wdata;
        end
        REG_BIT_MASK_HI: begin
          mask_high <= acc_wdata;
          committed_low <= mask_low;
        end
        REG_WCB_IDLE: begin
          idle_limit <= acc_wdata[15:0];
        end
        REG_DISP_BASE: begin
          disp_base <= {acc_wdata[WORD_BITS-1:2], 2'b00};
        end
        REG_DISP_PITCH: begin
          disp_pitch <= {acc_wdata[15:2], 2'b00};
        end
        REG_DISP_WIDTH: begin
          disp_width <= {acc_wdata[15:2], 2'b00};
        end
        REG_DISP_HEIGHT: begin
          disp_height <= acc_wdata[15:0];
        end
        REG_DISP_CONTROL: begin
          disp_enable <= acc_wdata[0];
        end
        REG_HOST_ADDR: begin
          host_line <= acc_wdata[ADDR_BITS-1:5];
        end
        REG_HOST_LENGTH: begin
          host_length <= acc_wdata[15:0];
        end
        REG_HOST_CONTROL: begin
          host_read <= acc_wdata[0];
        end
        default: begin
        end
      endcase
    end
  end

  // Pulse the commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_commit <= 1'b0;
      flush_request <= 1'b0;
      clear_request <= 1'b0;
      misaligned_clear <= 1'b0;
      host_start <= 1'b0;
    end else begin
      mask_commit <= write && (acc_addr == REG_BIT_MASK_HI);
      flush_request <= write && (acc_addr == REG_CONTROL) && acc_wdata[0];
      clear_request <= write && (acc_addr == REG_CONTROL) && acc_wdata[1];
      misaligned_clear <= write && (acc_addr == REG_CONTROL) && acc_wdata[2];
      host_start <= write && (acc_addr == REG_HOST_CONTROL) && acc_wdata[1];
    end
  end

  // Watch the display port for a request that finds no word
  // The first transfer of a frame arms the watch, so the fill after a restart, after the enable and after
  // the reset never counts. A set meets a clear with the set taking effect.
  assign underrun_seen = disp_enable && underrun_armed && !disp_restart && disp_ready && !disp_valid;
  assign underrun_clear = write && (acc_addr == REG_CONTROL) && acc_wdata[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_armed <= 1'b0;
      display_underrun <= 1'b0;
    end else begin
      underrun_armed <= disp_enable && !disp_restart && (underrun_armed || (disp_valid && disp_ready));
      display_underrun <= underrun_seen || (display_underrun && !underrun_clear);
    end
  end

  // Read the registers
  always_comb begin
    read_value = 32'd0;
    case (acc_addr)
      REG_BIT_MASK_LO: begin
        read_value = mask_low;
      end
      REG_BIT_MASK_HI: begin
        read_value = mask_high;
      end
      REG_WCB_IDLE: begin
        read_value = {16'd0, idle_limit};
      end
      REG_STATUS: begin
        read_value = {26'd0, display_underrun, host_busy, flush_busy, mem_ready, clear_pending, misaligned};
      end
      REG_DISP_BASE: begin
        read_value = 32'(disp_base);
      end
      REG_DISP_PITCH: begin
        read_value = {16'd0, disp_pitch};
      end
      REG_DISP_WIDTH: begin
        read_value = {16'd0, disp_width};
      end
      REG_DISP_HEIGHT: begin
        read_value = {16'd0, disp_height};
      end
      REG_DISP_CONTROL: begin
        read_value = {31'd0, disp_enable};
      end
      REG_HOST_ADDR: begin
        read_value = 32'({host_line, 5'd0});
      end
      REG_HOST_LENGTH: begin
        read_value = {16'd0, host_length};
      end
      REG_HOST_CONTROL: begin
        read_value = {31'd0, host_read};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rdata <= 32'd0;
    end else if (acc_valid) begin
      acc_rdata <= read_value;
    end
  end

endmodule
