// Link controller between two clock domains

module fbc_link_ctrl (
  input  logic scan_mode,
  input  logic master_clk,
  input  logic master_rst_async_n,
  input  logic master_rst_n,
  output logic master_run,
  output logic master_clear,
  input  logic slave_clk,
  input  logic slave_rst_async_n,
  input  logic slave_rst_n,
  output logic slave_run,
  output logic slave_clear
);

  // Master states, as sent to the slave
  localparam logic [1:0] MASTER_RUN = 2'b00;
  localparam logic [1:0] MASTER_HOLD = 2'b01;
  localparam logic [1:0] MASTER_CLEARED = 2'b11;
  localparam logic [1:0] MASTER_RELEASE = 2'b10;

  // Slave states, as sent to the master
  localparam logic [1:0] SLAVE_RUN = 2'b00;
  localparam logic [1:0] SLAVE_WAIT = 2'b01;
  localparam logic [1:0] SLAVE_HELD = 2'b11;
  localparam logic [1:0] SLAVE_LEAVE = 2'b10;

  logic       link_rst_async_n;
  logic       master_link_rst_n;
  logic       slave_link_rst_n;
  logic [1:0] master_state;
  logic [1:0] master_next;
  logic [1:0] slave_seen;
  logic [1:0] slave_state;
  logic [1:0] slave_next;
  logic [1:0] master_seen;

  // Reset the link only while both domains are in reset
  // A reset of one domain must not touch these flops, or the peer would miss
  // a step of the round. That domain's reset acts through the transitions.
  assign link_rst_async_n = master_rst_async_n | slave_rst_async_n;

  fbc_reset_sync u_master_link_reset (
    .clk(master_clk),
    .rst_async_n(link_rst_async_n),
    .scan_mode(scan_mode),
    .rst_sync_n(master_link_rst_n)
  );

  fbc_reset_sync u_slave_link_reset (
    .clk(slave_clk),
    .rst_async_n(link_rst_async_n),
    .scan_mode(scan_mode),
    .rst_sync_n(slave_link_rst_n)
  );

  // Step the master around its cycle
  // The own reset asserts asynchronously, so the RUN to HOLD step may resolve
  // a cycle late. That step flips one bit and run is already low.
  always_comb begin
    master_next = master_state;
    case (master_state)
      MASTER_RUN: begin
        if (!master_rst_n || slave_seen != SLAVE_RUN) begin
          master_next = MASTER_HOLD;
        end
      end
      MASTER_HOLD: begin
        if (slave_seen == SLAVE_HELD) begin
          master_next = MASTER_CLEARED;
        end
      end
      MASTER_CLEARED: begin
        master_next = MASTER_RELEASE;
      end
      default: begin
        // Go on when the slave has left HELD, even if it is waiting again.
        // The master then holds at once, and both stay in step.
        if (master_rst_n && (slave_seen == SLAVE_RUN || slave_seen == SLAVE_WAIT)) begin
          master_next = MASTER_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge master_clk or negedge master_link_rst_n) begin
    if (!master_link_rst_n) begin
      master_state <= MASTER_HOLD;
    end else begin
      master_state <= master_next;
    end
  end

  assign master_run = (master_state == MASTER_RUN) && master_rst_n && (slave_seen == SLAVE_RUN);
  assign master_clear = (master_state == MASTER_CLEARED);

  // Bring the slave state into the master domain
  // One synchronizer carries both bits, which is safe because each step
  // changes one bit.
  fbc_sync #(
    .WIDTH(2)
  ) u_slave_state_sync (
    .clk(master_clk),
    .rst_n(master_link_rst_n),
    .d(slave_state),
    .q(slave_seen)
  );

  // Step the slave around its cycle
  always_comb begin
    slave_next = slave_state;
    case (slave_state)
      SLAVE_RUN: begin
        if (!slave_rst_n || master_seen == MASTER_HOLD || master_seen == MASTER_CLEARED) begin
          slave_next = SLAVE_WAIT;
        end
      end
      SLAVE_WAIT: begin
        if (master_seen == MASTER_HOLD || master_seen == MASTER_CLEARED) begin
          slave_next = SLAVE_HELD;
        end
      end
      SLAVE_HELD: begin
        if (master_seen == MASTER_RELEASE) begin
          slave_next = SLAVE_LEAVE;
        end
      end
      default: begin
        if (slave_rst_n) begin
          slave_next = SLAVE_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge slave_clk or negedge slave_link_rst_n) begin
    if (!slave_link_rst_n) begin
      slave_state <= SLAVE_WAIT;
    end else begin
      slave_state <= slave_next;
    end
  end

  assign slave_run = (slave_state == SLAVE_RUN) && slave_rst_n;
  assign slave_clear = (slave_state == SLAVE_HELD);

  // Bring the master state into the slave domain
  fbc_sync #(
    .WIDTH(2)
  ) u_master_state_sync (
    .clk(slave_clk),
    .rst_n(slave_link_rst_n),
    .d(master_state),
    .q(master_seen)
  );

endmodule
