// Kairouan-FBC shared definitions

package fbc_pkg;

  // Address fields
  localparam int ADDR_BITS = 26;
  localparam int LINE_BITS = 21;
  localparam int WORD_BITS = 23;
  localparam int ROW_BITS = 12;
  localparam int BANK_BITS = 2;
  localparam int COLUMN_BITS = 9;

  // Pipeline queue kinds
  localparam logic [1:0] PQ_READ = 2'd0;
  localparam logic [1:0] PQ_WRITE = 2'd1;
  localparam logic [1:0] PQ_CLEAR = 2'd2;
  localparam logic [1:0] PQ_MASK = 2'd3;

  // Host queue kinds
  localparam logic HQ_READ = 1'b0;
  localparam logic HQ_WRITE = 1'b1;

  // Read return destinations
  localparam logic [1:0] DEST_PIPE = 2'd0;
  localparam logic [1:0] DEST_DISP = 2'd1;
  localparam logic [1:0] DEST_HOST = 2'd2;

  // FIFO word widths
  localparam int PQ_WIDTH = 2 + LINE_BITS;
  localparam int WD_WIDTH = 8 + 64;
  localparam int HQ_WIDTH = 1 + 1 + LINE_BITS + 8 + 64;
  localparam int DQ_WIDTH = LINE_BITS;
  localparam int RR_WIDTH = 2 + 64;

  // FIFO depths
  localparam int PQ_DEPTH = 8;
  localparam int WD_DEPTH = 16;
  localparam int HQ_DEPTH = 8;
  localparam int DQ_DEPTH = 4;
  localparam int RR_DEPTH = 32;
  localparam int RR_POINTER_BITS = $clog2(RR_DEPTH) + 1;

  // Clear count width
  // The pipeline queue and the merge engine hold at most PQ_DEPTH + 1 clears. The extra bit keeps the
  // finished clears that are still crossing to the core from making the two counts look equal.
  localparam int CLEAR_COUNT_BITS = $clog2(PQ_DEPTH + 1) + 1;

  // SDRAM commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_DESELECT = 4'b1111;
  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE = 4'b0000;

  // Ring frame
  localparam logic [5:0] RING_NODE_ID = 6'h2A;
  localparam logic [1:0] RING_OP_NONE = 2'b00;
  localparam logic [1:0] RING_OP_WRITE = 2'b01;
  localparam logic [1:0] RING_OP_READ = 2'b10;
  localparam logic [1:0] RING_OP_REFUSED = 2'b11;

  // Register address blocks by address[7:6]
  localparam logic [1:0] BLOCK_MICROCODE = 2'b00;
  localparam logic [1:0] BLOCK_MEM = 2'b01;
  localparam logic [1:0] BLOCK_CORE = 2'b10;

  // Memory-domain registers
  localparam logic [7:0] REG_SLICE_PIPE = 8'h40;
  localparam logic [7:0] REG_SLICE_HOST = 8'h41;
  localparam logic [7:0] REG_SLICE_DISP = 8'h42;
  localparam logic [7:0] REG_T_RCD = 8'h43;
  localparam logic [7:0] REG_T_RP = 8'h44;
  localparam logic [7:0] REG_T_RAS = 8'h45;
  localparam logic [7:0] REG_T_WR = 8'h46;
  localparam logic [7:0] REG_T_RFC = 8'h47;
  localparam logic [7:0] REG_T_RRD = 8'h48;
  localparam logic [7:0] REG_T_RC = 8'h49;
  localparam logic [7:0] REG_T_MRD = 8'h4A;
  localparam logic [7:0] REG_CAS_LATENCY = 8'h4B;
  localparam logic [7:0] REG_REFRESH_INTERVAL = 8'h4C;
  localparam logic [7:0] REG_REFRESH_POSTPONE = 8'h4D;
  localparam logic [7:0] REG_ROW_OPEN_LIMIT = 8'h4E;
  localparam logic [7:0] REG_CLEAR_BASE = 8'h50;
  localparam logic [7:0] REG_CLEAR_WIDTH = 8'h51;
  localparam logic [7:0] REG_CLEAR_PITCH = 8'h52;
  localparam logic [7:0] REG_CLEAR_HEIGHT = 8'h53;
  localparam logic [7:0] REG_CLEAR_COLOR_LO = 8'h54;
  localparam logic [7:0] REG_CLEAR_COLOR_HI = 8'h55;
  localparam logic [7:0] REG_MEM_STATUS = 8'h56;

  // Core-domain registers
  localparam logic [7:0] REG_BIT_MASK_LO = 8'h80;
  localparam logic [7:0] REG_BIT_MASK_HI = 8'h81;
  localparam logic [7:0] REG_WCB_IDLE = 8'h82;
  localparam logic [7:0] REG_CONTROL = 8'h83;
  localparam logic [7:0] REG_STATUS = 8'h84;
  localparam logic [7:0] REG_DISP_BASE = 8'h88;
  localparam logic [7:0] REG_DISP_PITCH = 8'h89;
  localparam logic [7:0] REG_DISP_WIDTH = 8'h8A;
  localparam logic [7:0] REG_DISP_HEIGHT = 8'h8B;
  localparam logic [7:0] REG_DISP_CONTROL = 8'h8C;
  localparam logic [7:0] REG_HOST_ADDR = 8'h90;
  localparam logic [7:0] REG_HOST_LENGTH = 8'h91;
  localparam logic [7:0] REG_HOST_CONTROL = 8'h92;

  // Register reset values
  localparam logic [15:0] RESET_SLICE_PIPE = 16'd512;
  localparam logic [15:0] RESET_SLICE_HOST = 16'd128;
  localparam logic [15:0] RESET_SLICE_DISP = 16'd256;
  localparam logic [3:0] RESET_T_RCD = 4'd2;
  localparam logic [3:0] RESET_T_RP = 4'd2;
  localparam logic [4:0] RESET_T_RAS = 5'd5;
  localparam logic [3:0] RESET_T_WR = 4'd2;
  localparam logic [4:0] RESET_T_RFC = 5'd7;
  localparam logic [3:0] RESET_T_RRD = 4'd2;
  localparam logic [4:0] RESET_T_RC = 5'd7;
  localparam logic [3:0] RESET_T_MRD = 4'd2;
  localparam logic [1:0] RESET_CAS_LATENCY = 2'd3;
  localparam logic [15:0] RESET_REFRESH_INTERVAL = 16'd750;
  localparam logic [3:0] RESET_REFRESH_POSTPONE = 4'd8;
  localparam logic [15:0] RESET_ROW_OPEN_LIMIT = 16'd10000;
  localparam logic [15:0] RESET_WCB_IDLE = 16'd1024;
  localparam logic [15:0] RESET_DISP_PITCH = 16'd640;
  localparam logic [15:0] RESET_DISP_WIDTH = 16'd640;
  localparam logic [15:0] RESET_DISP_HEIGHT = 16'd480;

endpackage
