// Link controller between two clock domains

module fbc_link_ctrl (
  input  logic master_clk,
  input  logic master_rst_n,
  output logic master_run,
  output logic master_clear,
  input  logic slave_clk,
  input  logic slave_rst_n,
  output logic slave_run,
  output logic slave_clear
);

  logic master_hold;
  logic master_cleared;
  logic hold_seen;

  logic slave_held;
  logic slave_request;
  logic slave_in_reset;
  logic ack_seen;
  logic request_seen;
  logic slave_reset_seen;

  // Master states as {hold, cleared}: RUN 00, HOLD 10, CLEARED 11, RELEASE 01.
  // The hold bit is a flop of its own, so the flag into the slave's
  // synchronizer never glitches.
  always_ff @(posedge master_clk or negedge master_rst_n) begin
    if (!master_rst_n) begin
      master_hold <= 1'b1;
      master_cleared <= 1'b0;
    end else begin
      case ({master_hold, master_cleared})
        2'b00: begin
          if (request_seen) begin
            master_hold <= 1'b1;
          end
        end
        2'b10: begin
          if (ack_seen) begin
            master_cleared <= 1'b1;
          end
        end
        2'b11: begin
          if (!slave_reset_seen) begin
            master_hold <= 1'b0;
          end
        end
        default: begin
          // Go back to HOLD when the slave was reset during this round. A short
          // reset can pass unseen in CLEARED, and the slave's late answer to the
          // old hold would otherwise arrive as a stale ack in the next round.
          if (request_seen) begin
            master_hold <= 1'b1;
            master_cleared <= 1'b0;
          end else if (!ack_seen) begin
            master_cleared <= 1'b0;
          end
        end
      endcase
    end
  end

  assign master_run = !master_hold && !master_cleared;
  assign master_clear = master_hold && master_cleared;

  // Bring slave flags into the master domain
  fbc_sync u_ack_sync (
    .clk(master_clk),
    .rst_n(master_rst_n),
    .d(slave_held),
    .q(ack_seen)
  );

  fbc_sync u_request_sync (
    .clk(master_clk),
    .rst_n(master_rst_n),
    .d(slave_request),
    .q(request_seen)
  );

  fbc_sync u_slave_reset_sync (
    .clk(master_clk),
    .rst_n(master_rst_n),
    .d(slave_in_reset),
    .q(slave_reset_seen)
  );

  // Slave states RUN and HELD, with a sticky request
  // The request is set by the slave's own reset and cleared only on entering
  // HELD, so even a reset shorter than a master cycle starts a round.
  always_ff @(posedge slave_clk or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      slave_held <= 1'b0;
      slave_request <= 1'b1;
      slave_in_reset <= 1'b1;
    end else begin
      slave_in_reset <= 1'b0;
      if (!slave_held && hold_seen) begin
        slave_held <= 1'b1;
        slave_request <= 1'b0;
      end else if (slave_held && !hold_seen) begin
        slave_held <= 1'b0;
      end
    end
  end

  // Keep the slave stopped while its request is open, because its copies of
  // the master's pointers are only trusted after a HELD phase.
  assign slave_run = !slave_held && !slave_request;
  assign slave_clear = slave_held;

  // Bring the hold flag into the slave domain
  fbc_sync u_hold_sync (
    .clk(slave_clk),
    .rst_n(slave_rst_n),
    .d(master_hold),
    .q(hold_seen)
  );

endmodule
