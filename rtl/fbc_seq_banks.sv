// Bank state and command timers

module fbc_seq_banks
  import fbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [3:0]               t_rcd,
  input  logic [3:0]               t_rp,
  input  logic [4:0]               t_ras,
  input  logic [3:0]               t_wr,
  input  logic [4:0]               t_rfc,
  input  logic [3:0]               t_rrd,
  input  logic [4:0]               t_rc,
  input  logic [3:0]               t_mrd,
  input  logic [15:0]              row_open_limit,
  input  logic [1:0]               cas_latency,

  input  logic [3:0]               activate,
  input  logic [3:0]               precharge,
  input  logic [3:0]               column,
  input  logic [ROW_BITS-1:0]      activate_row,
  input  logic                     read,
  input  logic                     write,
  input  logic                     refresh,
  input  logic                     mode_set,

  output logic [3:0]               bank_open,
  output logic [3:0][ROW_BITS-1:0] bank_row,
  output logic [3:0]               activate_ready,
  output logic [3:0]               precharge_ready,
  output logic [3:0]               column_ready,
  output logic [3:0]               row_expired,
  output logic                     precharge_all_ready,
  output logic                     idle_ready,
  output logic                     activate_spacing_ready,
  output logic                     command_ready,
  output logic                     read_ready,
  output logic                     write_ready
);

  logic [3:0] bank_touched;
  logic [3:0] rcd_ready;
  logic [3:0] ras_ready;
  logic [3:0] rp_ready;
  logic [3:0] rc_ready;
  logic [3:0] precharge_wait_ready;
  logic rfc_ready;
  logic mrd_ready;
  logic [4:0] write_recovery;
  logic [3:0] turnaround;

  // Count write recovery from the last data beat, and read-to-write turnaround
  // past the read burst with one idle bus cycle.
  assign write_recovery = 5'(t_wr) + 5'd3;
  assign turnaround = 4'(cas_latency) + 4'd5;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    fbc_seq_timer #(.WIDTH(4)) u_rcd (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (activate[b]),
      .value (t_rcd),
      .ready (rcd_ready[b])
    );

    fbc_seq_timer #(.WIDTH(5)) u_ras (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (activate[b]),
      .value (t_ras),
      .ready (ras_ready[b])
    );

    fbc_seq_timer #(.WIDTH(4)) u_rp (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (precharge[b]),
      .value (t_rp),
      .ready (rp_ready[b])
    );

    fbc_seq_timer #(.WIDTH(5)) u_rc (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (activate[b] || refresh),
      .value (t_rc),
      .ready (rc_ready[b])
    );

    fbc_seq_timer #(.WIDTH(5)) u_precharge_wait (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (column[b]),
      .value (write ? write_recovery : 5'd4),
      .ready (precharge_wait_ready[b])
    );

    fbc_seq_timer #(.WIDTH(16), .EXTEND(1'b0)) u_row_open (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (activate[b]),
      .value (row_open_limit),
      .ready (row_expired[b])
    );

    // Track the open row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_open[b] <= 1'b0;
        bank_row[b] <= '0;
        bank_touched[b] <= 1'b0;
      end else begin
        if (activate[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b] <= activate_row;
        end else if (precharge[b]) begin
          bank_open[b] <= 1'b0;
        end
        bank_touched[b] <= activate[b] || precharge[b] || refresh;
      end
    end
  end

  fbc_seq_timer #(.WIDTH(4)) u_rrd (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (activate != '0),
    .value (t_rrd),
    .ready (activate_spacing_ready)
  );

  fbc_seq_timer #(.WIDTH(5)) u_rfc (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (refresh),
    .value (t_rfc),
    .ready (rfc_ready)
  );

  fbc_seq_timer #(.WIDTH(4)) u_mrd (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (mode_set),
    .value (t_mrd),
    .ready (mrd_ready)
  );

  // Space column commands by the burst on the data bus
  fbc_seq_timer #(.WIDTH(3)) u_read_bus (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (read || write),
    .value (3'd4),
    .ready (read_ready)
  );

  fbc_seq_timer #(.WIDTH(4)) u_write_bus (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (read || write),
    .value (read ? turnaround : 4'd4),
    .ready (write_ready)
  );

  // Combine the flags per command
  // The touched flag holds a bank for the cycle in which the hit flags catch up with its new state.
  assign command_ready = rfc_ready && mrd_ready;
  assign activate_ready = ~bank_open & rp_ready & rc_ready & ~bank_touched;
  assign precharge_ready = bank_open & ras_ready & precharge_wait_ready & ~bank_touched;
  assign column_ready = bank_open & rcd_ready & ~bank_touched;
  assign precharge_all_ready = ((~bank_open | (ras_ready & precharge_wait_ready)) == 4'hF) && (bank_touched == '0);
  assign idle_ready = (bank_open == '0) && (rp_ready == 4'hF) && (rc_ready == 4'hF) && (bank_touched == '0);

endmodule
