// Register access handshake into a target domain

module fbc_reg_handshake (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_run,
  input  logic        ring_clear,
  input  logic        start,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        busy,
  output logic        done,
  output logic [31:0] rdata,
  input  logic        target_clk,
  input  logic        target_run,
  input  logic        target_clear,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_hold
);

  logic        request_toggle;
  logic        toggle_due;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack_seen;
  logic        pending;
  logic        issued;
  logic        issue;
  logic        complete;

  logic        request_seen;
  logic        request_last;
  logic        request_new;
  logic        access_due;
  logic        answer_wait;
  logic        answer_due;
  logic        ack_due;
  logic        ack_toggle;
  logic [31:0] held_rdata;

  // Accept the access and wait for the link
  // An access accepted while the link is not in RUN waits for it, and one
  // still in flight when the link leaves RUN is dropped without a done pulse.
  assign issue = pending && !issued && ring_run;
  assign complete = issued && !toggle_due && ring_run && (ack_seen == request_toggle);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      issued <= 1'b0;
      done <= 1'b0;
      rdata <= '0;
    end else begin
      done <= complete;
      if (complete) begin
        rdata <= held_rdata;
      end
      if (!pending) begin
        pending <= start;
      end else if (issue) begin
        issued <= 1'b1;
      end else if (complete || (issued && !ring_run)) begin
        pending <= 1'b0;
        issued <= 1'b0;
      end
    end
  end

  // Hold the bus, then toggle the request
  // These flops are read by the target domain, so only the link round
  // clears them and never a reset. A reset asserts at any time, so the bus
  // held at the edge where it meets an issue may be half written. The request
  // therefore toggles a cycle after the bus is held, and only while ring_run
  // is still high.
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      request_toggle <= 1'b0;
      toggle_due <= 1'b0;
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else begin
      toggle_due <= issue;
      if (toggle_due && ring_run) begin
        request_toggle <= !request_toggle;
      end
      if (issue) begin
        held_write <= write;
        held_addr <= addr;
        held_wdata <= wdata;
      end
    end
  end

  fbc_sync #(
    .SYNCHRONOUS_CLEAR(1'b1)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_run),
    .d(ack_toggle),
    .q(ack_seen)
  );

  assign busy = pending;

  // Detect a new request in the target domain
  fbc_sync #(
    .SYNCHRONOUS_CLEAR(1'b1)
  ) u_request_sync (
    .clk(target_clk),
    .rst_n(target_run),
    .d(request_toggle),
    .q(request_seen)
  );

  assign request_new = target_run && (request_seen != request_last);

  // Copy the held bus and issue the access
  // The target may hold an access. It stays due until the hold falls, and the
  // ring side waits for the acknowledge meanwhile.
  always_ff @(posedge target_clk) begin
    if (target_clear) begin
      request_last <= 1'b0;
      access_due <= 1'b0;
    end else begin
      access_due <= request_new || (access_due && acc_hold);
      if (request_new) begin
        request_last <= request_seen;
      end
    end
  end

  always_ff @(posedge target_clk) begin
    if (request_new) begin
      acc_write <= held_write;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  assign acc_valid = access_due && !acc_hold && target_run;

  // Return read data, then acknowledge
  // The target answers two cycles after acc_valid, so that its read multiplexer starts from registers alone.
  // As on the ring side, the acknowledge toggles a cycle after the data is held, and only while target_run is
  // still high, since a target reset at the holding edge may leave the data half written.
  always_ff @(posedge target_clk) begin
    if (target_clear) begin
      answer_wait <= 1'b0;
      answer_due <= 1'b0;
      ack_due <= 1'b0;
      ack_toggle <= 1'b0;
      held_rdata <= '0;
    end else begin
      answer_wait <= acc_valid;
      answer_due <= answer_wait;
      ack_due <= answer_due;
      if (answer_due) begin
        held_rdata <= acc_rdata;
      end
      if (ack_due && target_run) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

endmodule
