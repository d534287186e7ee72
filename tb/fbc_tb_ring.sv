// Register ring driver and monitor

`timescale 1ns/1ps

module fbc_tb_ring
  import fbc_tb_pkg::*;
  import fbc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] in_data,
  output logic       in_valid,
  input  logic [7:0] out_data,
  input  logic       out_valid
);

  typedef struct {
    logic       valid;
    logic [7:0] data;
    logic [2:0] position;
    logic       ours;
    logic [1:0] op;
    int         number;
  } sample_t;

  sample_t sampled[4];
  bit enabled = 0;
  int delay = 1;
  bit delay_known = 0;
  bit lenient = 0;
  int since_release = 0;
  bit owned = 0;

  // Frames by number, in the order they are sent
  int frames_started = 0;
  int frames_sampled = 0;
  bit frame_missing = 0;
  bit frame_refused = 0;
  bit [31:0] frame_data = '0;
  int status_of[int];
  bit [31:0] data_of[int];

  // Statistics
  int frames_sent = 0;
  int frames_refused = 0;
  int frames_foreign = 0;
  int writes_sent = 0;

  initial begin
    in_valid = 0;
    in_data = '0;
    for (int i = 0; i < 4; i++) sampled[i] = '{1'b0, 8'h00, 3'd0, 1'b0, 2'd0, 0};
  end

  // Record the input as the node samples it
  always @(posedge clk) begin
    sample_t current;
    for (int i = 3; i > 0; i--) sampled[i] = sampled[i - 1];
    current = '{1'b0, 8'h00, 3'd0, 1'b0, 2'd0, 0};
    current.valid = in_valid;
    current.data = in_data;
    if (in_valid) begin
      if (sampled[1].valid) begin
        current.position = (sampled[1].position == 3'd7) ? 3'd7 : sampled[1].position + 3'd1;
        current.ours = sampled[1].ours;
        current.op = sampled[1].op;
        current.number = sampled[1].number;
      end else begin
        current.position = 0;
        current.ours = in_data[5:0] == NODE_ID;
        current.op = in_data[7:6];
        current.number = frames_sampled;
        frames_sampled++;
      end
    end
    sampled[0] = current;
  end

  function automatic void finish_frame(int number);
    if (frame_missing) begin
      status_of[number] = FRAME_DROPPED;
    end else if (frame_refused) begin
      status_of[number] = FRAME_REFUSED;
      frames_refused++;
    end else begin
      status_of[number] = FRAME_DONE;
    end
    data_of[number] = frame_data;
  endfunction

  function automatic void check_byte(sample_t expected);
    bit access;
    access = expected.ours && (expected.op == RING_OP_WRITE || expected.op == RING_OP_READ);
    if (expected.position == 0) begin
      frame_missing = 0;
      frame_refused = 0;
      frame_data = '0;
    end
    if (out_valid !== 1'b1) begin
      if (!lenient) fail($sformatf("ring byte %0d of a frame not forwarded", expected.position));
      frame_missing = 1;
    end else if (expected.position == 0 && access) begin
      if (out_data[5:0] !== expected.data[5:0]) fail("ring node field changed");
      if (out_data[7:6] === RING_OP_REFUSED) begin
        frame_refused = 1;
      end else if (out_data[7:6] !== expected.op) begin
        fail($sformatf("ring op changed from %b to %b", expected.op, out_data[7:6]));
      end
    end else begin
      if (expected.position >= 2 && expected.position <= 5) frame_data[8 * (5 - expected.position) +: 8] = out_data;
      if (!(expected.position >= 2 && expected.position <= 5 && access && expected.op == RING_OP_READ &&
            !frame_refused) && out_data !== expected.data) begin
        fail($sformatf("ring byte %0d forwarded as %h, expected %h", expected.position, out_data, expected.data));
      end
    end
    if (expected.position == 5) finish_frame(expected.number);
  endfunction

  // Compare the output with the input one cycle earlier
  always @(negedge clk) begin
    sample_t expected;
    if (!enabled) begin
    end else if (rst_n !== 1'b1) begin
      if (out_valid !== 1'b0) fail("ring_out_valid high while the ring is in reset");
      lenient = 1;
      since_release = 0;
    end else begin
      if (lenient) begin
        since_release++;
        if (since_release > 4 && !sampled[0].valid && !sampled[1].valid && !sampled[2].valid) lenient = 0;
      end
      if (!delay_known && out_valid === 1'b1) begin
        for (int d = 1; d <= 3; d++) begin
          if (!delay_known && sampled[d - 1].valid && sampled[d - 1].position == 0 &&
              sampled[d - 1].data[5:0] == out_data[5:0]) begin
            delay = d;
            delay_known = 1;
          end
        end
        if (!delay_known) begin
          fail("ring output does not follow the input");
          delay_known = 1;
        end else if (delay != 1) begin
          fail($sformatf("ring forwards with %0d cycles of delay, one is specified", delay));
        end
      end
      expected = sampled[delay - 1];
      if (!delay_known) begin
      end else if (expected.valid) begin
        check_byte(expected);
      end else if (out_valid === 1'b1) begin
        fail($sformatf("ring byte %h forwarded without input", out_data));
      end else if (out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
    end
  end

  task automatic drive_frame(input bit [1:0] op, input bit [5:0] node, input bit [7:0] register,
                             input bit [31:0] data, output int number);
    bit [7:0] bytes[6];
    bytes[0] = {op, node};
    bytes[1] = register;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    number = frames_started;
    frames_started++;
    for (int k = 0; k < 6; k++) begin
      @(negedge clk);
      in_valid = 1;
      in_data = bytes[k];
    end
    @(negedge clk);
    in_valid = 0;
    in_data = '0;
    frames_sent++;
    if (node != NODE_ID) frames_foreign++;
    if (node == NODE_ID && op == RING_OP_WRITE) writes_sent++;
  endtask

  // Drive a run of bytes of any length with valid high, then one idle cycle
  task automatic drive_run(input bit [7:0] bytes[$], output int number);
    number = frames_started;
    frames_started++;
    foreach (bytes[k]) begin
      @(negedge clk);
      in_valid = 1;
      in_data = bytes[k];
    end
    @(negedge clk);
    in_valid = 0;
    in_data = '0;
    frames_sent++;
    if (bytes[0][5:0] != NODE_ID) frames_foreign++;
    if (bytes[0][5:0] == NODE_ID && bytes[0][7:6] == RING_OP_WRITE) writes_sent++;
  endtask

  task automatic collect(input int number, output int status, output bit [31:0] data_out);
    repeat (delay + 4) begin
      if (status_of.exists(number)) break;
      @(negedge clk);
    end
    if (status_of.exists(number)) begin
      status = status_of[number];
      data_out = data_of[number];
      status_of.delete(number);
      data_of.delete(number);
    end else begin
      status = FRAME_LOST;
      data_out = '0;
    end
  endtask

  // Send one frame and collect what the node forwarded
  task automatic send_frame(input bit [1:0] op, input bit [5:0] node, input bit [7:0] register,
                      input bit [31:0] data, output int status, output bit [31:0] data_out);
    int number;
    drive_frame(op, node, register, data, number);
    collect(number, status, data_out);
  endtask

  // Two frames with the single idle cycle between them that the ring allows
  task automatic send_pair_frames(input bit [1:0] op, input bit [7:0] register, input bit [31:0] first,
                           input bit [31:0] second, output int first_status, output int second_status,
                           output bit [31:0] second_data);
    int numbers[2];
    bit [31:0] unused;
    repeat (24) @(negedge clk);
    drive_frame(op, NODE_ID, register, first, numbers[0]);
    drive_frame(op, NODE_ID, register, second, numbers[1]);
    collect(numbers[0], first_status, unused);
    collect(numbers[1], second_status, second_data);
  endtask

  task automatic write_frames(input bit [7:0] register, input bit [31:0] value);
    int status;
    bit [31:0] unused;
    int tries;
    tries = 0;
    do begin
      send_frame(RING_OP_WRITE, NODE_ID, register, value, status, unused);
      tries++;
    end while (status != FRAME_DONE && tries < 64);
    if (status != FRAME_DONE) fail($sformatf("ring write of register %h never accepted", register));
  endtask

  // Send one accepted read and return the previous read's result
  task automatic read_frames(input bit [7:0] register, output bit [31:0] previous);
    int status;
    int tries;
    tries = 0;
    do begin
      send_frame(RING_OP_READ, NODE_ID, register, random32(), status, previous);
      tries++;
    end while (status != FRAME_DONE && tries < 64);
    if (status != FRAME_DONE) fail($sformatf("ring read of register %h never accepted", register));
  endtask

  // Let one thread at a time use the ring
  task automatic acquire();
    while (owned) @(negedge clk);
    owned = 1;
  endtask

  task automatic send(input bit [1:0] op, input bit [5:0] node, input bit [7:0] register,
                      input bit [31:0] data, output int status, output bit [31:0] data_out);
    acquire();
    send_frame(op, node, register, data, status, data_out);
    owned = 0;
  endtask

  task automatic send_pair(input bit [1:0] op, input bit [7:0] register, input bit [31:0] first,
                           input bit [31:0] second, output int first_status, output int second_status,
                           output bit [31:0] second_data);
    acquire();
    send_pair_frames(op, register, first, second, first_status, second_status, second_data);
    owned = 0;
  endtask

  // Send a run of bytes and collect what the node forwarded; a run shorter than a frame reports FRAME_LOST
  task automatic send_run(input bit [7:0] bytes[$], output int status, output bit [31:0] data_out);
    int number;
    acquire();
    drive_run(bytes, number);
    collect(number, status, data_out);
    owned = 0;
  endtask

  // Send a run and then a frame with the single idle cycle between them, and collect the frame's outcome
  task automatic send_run_then(input bit [7:0] first[$], input bit [7:0] bytes[$], output int first_status,
                               output int status);
    int numbers[2];
    bit [31:0] unused;
    acquire();
    drive_run(first, numbers[0]);
    drive_run(bytes, numbers[1]);
    collect(numbers[0], first_status, unused);
    collect(numbers[1], status, unused);
    owned = 0;
  endtask

  task automatic write_register(input bit [7:0] register, input bit [31:0] value);
    acquire();
    write_frames(register, value);
    owned = 0;
  endtask

  task automatic read_posted(input bit [7:0] register, output bit [31:0] previous);
    acquire();
    read_frames(register, previous);
    owned = 0;
  endtask

  task automatic read_register(input bit [7:0] register, output bit [31:0] value);
    bit [31:0] unused;
    acquire();
    read_frames(register, unused);
    read_frames(register, value);
    owned = 0;
  endtask

  // Wait until the previous access has completed its handshake
  task automatic sync();
    bit [31:0] unused;
    read_posted(8'hFF, unused);
  endtask

endmodule
