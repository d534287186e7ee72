// Display stream checker

`timescale 1ns/1ps

module fbc_tb_display
  import fbc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [63:0] data,
  output logic        frame
);

  bit enabled = 0;
  longint cycle = 0;
  bit reset_at_edge = 0;

  // Frame geometry as the checker expects it
  bit checking = 0;
  word_t base = '0;
  int width = 640;
  int pitch = 640;
  int height = 480;
  int x = 0;
  int y = 0;

  // Handshake pattern: ready every period-th cycle, or at random with a percentage
  int ready_period = 0;
  int ready_percent = 100;

  // Restart
  bit frame_request = 0;
  int hold = 0;

  // Transfer of the edge that just passed
  bit transfer_seen = 0;
  value_t data_seen = '0;

  // Statistics
  longint words = 0;
  int frames = 0;
  int wrong_words = 0;
  bit flowing = 0;
  bit count_underflow = 0;
  longint underflow_cycles = 0;
  longint last_word_cycle = 0;
  int stall_limit = 6000;
  bit stall_reported = 0;

  initial begin
    ready = 0;
    frame = 0;
  end

  function automatic void start(word_t new_base, int new_width, int new_pitch, int new_height);
    base = new_base;
    width = new_width;
    pitch = new_pitch;
    height = new_height;
    x = 0;
    y = 0;
    checking = 1;
    flowing = 0;
    last_word_cycle = cycle;
    stall_reported = 0;
  endfunction

  function automatic void stop();
    checking = 0;
    flowing = 0;
  endfunction

  // Restart at line 0 with a disp_frame pulse
  function automatic void restart(word_t new_base, int new_width, int new_pitch, int new_height);
    base = new_base;
    width = new_width;
    pitch = new_pitch;
    height = new_height;
    frame_request = 1;
  endfunction

  function automatic void check_word(value_t value);
    word_t word;
    word = base + word_t'(y * pitch + x);
    if (!reference::may_read(word, value)) begin
      wrong_words++;
      if (wrong_words <= 8) begin
        fail($sformatf("display word (%0d, %0d) at %h is %h, expected one of%s", x, y, word, value,
                       reference::stale_text(word)));
      end
    end
    words++;
    flowing = 1;
    last_word_cycle = cycle;
    x++;
    if (x == width) begin
      x = 0;
      y++;
      if (y == height) begin
        y = 0;
        frames++;
      end
    end
  endfunction

  function automatic bit ready_pattern();
    if (ready_period > 0) return (cycle % ready_period) == 0;
    return ready_percent >= 100 || random_range(0, 99) < ready_percent;
  endfunction

  always @(posedge clk) begin
    reset_at_edge = rst_n;
  end

  always @(negedge clk) begin
    cycle++;
    if (enabled) begin
      if (transfer_seen && reset_at_edge && checking) check_word(data_seen);
      transfer_seen = 0;

      // Hold ready low in the pulse cycle and the next, because the pulse reaches the output register a cycle later
      if (frame_request) begin
        frame_request = 0;
        frame = 1;
        ready = 0;
        hold = 1;
        x = 0;
        y = 0;
        checking = 1;
        flowing = 0;
        last_word_cycle = cycle;
        stall_reported = 0;
      end else if (hold > 0) begin
        frame = 0;
        ready = 0;
        hold--;
      end else begin
        frame = 0;
        ready = ready_pattern();
      end

      transfer_seen = valid === 1'b1 && ready;
      data_seen = data;
      if (count_underflow && flowing && ready && valid !== 1'b1) underflow_cycles++;
      if (rst_n !== 1'b1 && valid !== 1'b0) fail("disp_valid high while the core domain is in reset");
      if (checking && !stall_reported && cycle - last_word_cycle > stall_limit) begin
        fail($sformatf("display stream delivered nothing for %0d cycles", stall_limit));
        stall_reported = 1;
      end
    end
  end

endmodule
