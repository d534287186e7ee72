// Memory-domain registers

module fbc_mem_regs
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 acc_valid,
  input  logic                 acc_write,
  input  logic [7:0]           acc_addr,
  input  logic [31:0]          acc_wdata,
  output logic [31:0]          acc_rdata,

  output logic                 microcode_write,
  output logic                 microcode_read,
  output logic [5:0]           microcode_address,
  output logic [15:0]          microcode_wdata,
  input  logic [15:0]          microcode_rdata,

  input  logic                 initialized,
  input  logic                 clear_busy,
  input  logic [4:0]           refreshes_owed,

  output logic [15:0]          slice_pipe,
  output logic [15:0]          slice_host,
  output logic [15:0]          slice_disp,
  output logic [3:0]           t_rcd,
  output logic [3:0]           t_rp,
  output logic [4:0]           t_ras,
  output logic [3:0]           t_wr,
  output logic [4:0]           t_rfc,
  output logic [3:0]           t_rrd,
  output logic [4:0]           t_rc,
  output logic [3:0]           t_mrd,
  output logic [1:0]           cas_latency,
  output logic [15:0]          refresh_interval,
  output logic [3:0]           refresh_postpone,
  output logic [15:0]          row_open_limit,
  output logic [WORD_BITS-1:0] clear_base,
  output logic [15:0]          clear_width,
  output logic [15:0]          clear_pitch,
  output logic [15:0]          clear_height,
  output logic [63:0]          clear_color
);

  logic write_strobe;
  logic [3:0] owed_shown;
  logic [31:0] read_value;
  logic read_pending;

  assign write_strobe = acc_valid && acc_write;

  // Microcode words
  assign microcode_write = write_strobe && (acc_addr[7:6] == BLOCK_MICROCODE);
  assign microcode_read = read_pending && (acc_addr[7:6] == BLOCK_MICROCODE);
  assign microcode_address = acc_addr[5:0];
  assign microcode_wdata = acc_wdata[15:0];

  // Write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_pipe <= RESET_SLICE_PIPE;
      slice_host <= RESET_SLICE_HOST;
      slice_disp <= RESET_SLICE_DISP;
      t_rcd <= RESET_T_RCD;
      t_rp <= RESET_T_RP;
      t_ras <= RESET_T_RAS;
      t_wr <= RESET_T_WR;
      t_rfc <= RESET_T_RFC;
      t_rrd <= RESET_T_RRD;
      t_rc <= RESET_T_RC;
      t_mrd <= RESET_T_MRD;
      cas_latency <= RESET_CAS_LATENCY;
      refresh_interval <= RESET_REFRESH_INTERVAL;
      refresh_postpone <= RESET_REFRESH_POSTPONE;
      row_open_limit <= RESET_ROW_OPEN_LIMIT;
      clear_base <= '0;
      clear_width <= '0;
      clear_pitch <= '0;
      clear_height <= '0;
      clear_color <= '0;
    end else if (write_strobe) begin
      case (acc_addr)
        REG_SLICE_PIPE: slice_pipe <= acc_wdata[15:0];
        REG_SLICE_HOST: slice_host <= acc_wdata[15:0];
        REG_SLICE_DISP: slice_disp <= acc_wdata[15:0];
        REG_T_RCD: t_rcd <= acc_wdata[3:0];
        REG_T_RP: t_rp <= acc_wdata[3:0];
        REG_T_RAS: t_ras <= acc_wdata[4:0];
        REG_T_WR: t_wr <= acc_wdata[3:0];
        REG_T_RFC: t_rfc <= acc_wdata[4:0];
        REG_T_RRD: t_rrd <= acc_wdata[3:0];
        REG_T_RC: t_rc <= acc_wdata[4:0];
        REG_T_MRD: t_mrd <= acc_wdata[3:0];
        REG_CAS_LATENCY: cas_latency <= acc_wdata[1:0];
        REG_REFRESH_INTERVAL: refresh_interval <= acc_wdata[15:0];
        REG_REFRESH_POSTPONE: refresh_postpone <= acc_wdata[3:0];
        REG_ROW_OPEN_LIMIT: row_open_limit <= acc_wdata[15:0];
        REG_CLEAR_BASE: clear_base <= acc_wdata[WORD_BITS-1:0];
        REG_CLEAR_WIDTH: clear_width <= acc_wdata[15:0];
        REG_CLEAR_PITCH: clear_pitch <= acc_wdata[15:0];
        REG_CLEAR_HEIGHT: clear_height <= acc_wdata[15:0];
        REG_CLEAR_COLOR_LO: clear_color[31:0] <= acc_wdata;
        REG_CLEAR_COLOR_HI: clear_color[63:32] <= acc_wdata;
        default: ;
      endcase
    end
  end

  // Select read data
  assign owed_shown = (refreshes_owed > 5'd15) ? 4'd15 : refreshes_owed[3:0];

  always_comb begin
    read_value = '0;
    if (acc_addr[7:6] == BLOCK_MICROCODE) begin
      read_value[15:0] = microcode_rdata;
    end else begin
      case (acc_addr)
        REG_SLICE_PIPE: read_value[15:0] = slice_pipe;
        REG_SLICE_HOST: read_value[15:0] = slice_host;
        REG_SLICE_DISP: read_value[15:0] = slice_disp;
        REG_T_RCD: read_value[3:0] = t_rcd;
        REG_T_RP: read_value[3:0] = t_rp;
        REG_T_RAS: read_value[4:0] = t_ras;
        REG_T_WR: read_value[3:0] = t_wr;
        REG_T_RFC: read_value[4:0] = t_rfc;
        REG_T_RRD: read_value[3:0] = t_rrd;
        REG_T_RC: read_value[4:0] = t_rc;
        REG_T_MRD: read_value[3:0] = t_mrd;
        REG_CAS_LATENCY: read_value[1:0] = cas_latency;
        REG_REFRESH_INTERVAL: read_value[15:0] = refresh_interval;
        REG_REFRESH_POSTPONE: read_value[3:0] = refresh_postpone;
        REG_ROW_OPEN_LIMIT: read_value[15:0] = row_open_limit;
        REG_CLEAR_BASE: read_value[WORD_BITS-1:0] = clear_base;
        REG_CLEAR_WIDTH: read_value[15:0] = clear_width;
        REG_CLEAR_PITCH: read_value[15:0] = clear_pitch;
        REG_CLEAR_HEIGHT: read_value[15:0] = clear_height;
        REG_CLEAR_COLOR_LO: read_value = clear_color[31:0];
        REG_CLEAR_COLOR_HI: read_value = clear_color[63:32];
        REG_MEM_STATUS: read_value[7:0] = {owed_shown, 2'b00, clear_busy, initialized};
        default: ;
      endcase
    end
  end

  // Hold the answer for the handshake, which samples it two cycles after acc_valid
  // The read waits a cycle in read_pending, so that the microcode borrow and the read
  // multiplexer start from registers and not from the link state behind acc_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      acc_rdata <= '0;
    end else begin
      read_pending <= acc_valid && !acc_write;
      if (read_pending) begin
        acc_rdata <= read_value;
      end
    end
  end

endmodule
