// Link controller and FIFO testbench

`timescale 1ns / 1ps

module link_fifo_tb;

  localparam int RESETS = 200;
  localparam int WIDTH = 16;

  realtime master_period = 13.333;
  realtime slave_period = 10.0;
  int seed = 1;
  int errors = 0;
  int checks = 0;
  string break_mode = "";

  logic master_clk = 1'b0;
  logic slave_clk = 1'b0;
  logic master_rst_async_n = 1'b0;
  logic slave_rst_async_n = 1'b0;
  logic master_rst_n;
  logic slave_rst_n;
  logic master_run;
  logic master_clear;
  logic slave_run;
  logic slave_clear;

  // Master to slave FIFO
  logic             down_push;
  logic [WIDTH-1:0] down_data;
  logic             down_full;
  logic [3:0]       down_free;
  logic [3:0]       down_wr_ptr;
  logic [3:0]       down_rd_seen;
  logic             down_pop;
  logic [WIDTH-1:0] down_head;
  logic             down_empty;
  logic [3:0]       down_count;

  // Slave to master FIFO
  logic             up_push;
  logic [WIDTH-1:0] up_data;
  logic             up_full;
  logic [2:0]       up_free;
  logic [2:0]       up_wr_ptr;
  logic [2:0]       up_rd_seen;
  logic             up_pop;
  logic [WIDTH-1:0] up_head;
  logic             up_empty;
  logic [2:0]       up_count;

  fbc_reset_sync u_master_reset (
    .clk(master_clk),
    .rst_async_n(master_rst_async_n),
    .scan_mode(1'b0),
    .rst_sync_n(master_rst_n)
  );

  fbc_reset_sync u_slave_reset (
    .clk(slave_clk),
    .rst_async_n(slave_rst_async_n),
    .scan_mode(1'b0),
    .rst_sync_n(slave_rst_n)
  );

  fbc_link_ctrl u_link (
    .scan_mode(1'b0),
    .master_clk(master_clk),
    .master_rst_async_n(master_rst_async_n),
    .master_rst_n(master_rst_n),
    .master_run(master_run),
    .master_clear(master_clear),
    .slave_clk(slave_clk),
    .slave_rst_async_n(slave_rst_async_n),
    .slave_rst_n(slave_rst_n),
    .slave_run(slave_run),
    .slave_clear(slave_clear)
  );

  fbc_cdc_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(8)
  ) u_down (
    .test_enable(1'b0),
    .wr_clk(master_clk),
    .wr_run(master_run),
    .wr_clear(master_clear),
    .wr_push(down_push),
    .wr_data(down_data),
    .wr_full(down_full),
    .wr_free(down_free),
    .wr_ptr(down_wr_ptr),
    .wr_rd_ptr_seen(down_rd_seen),
    .rd_clk(slave_clk),
    .rd_run(slave_run),
    .rd_clear(slave_clear),
    .rd_pop(down_pop),
    .rd_data(down_head),
    .rd_empty(down_empty),
    .rd_count(down_count)
  );

  fbc_cdc_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(4)
  ) u_up (
    .test_enable(1'b0),
    .wr_clk(slave_clk),
    .wr_run(slave_run),
    .wr_clear(slave_clear),
    .wr_push(up_push),
    .wr_data(up_data),
    .wr_full(up_full),
    .wr_free(up_free),
    .wr_ptr(up_wr_ptr),
    .wr_rd_ptr_seen(up_rd_seen),
    .rd_clk(master_clk),
    .rd_run(master_run),
    .rd_clear(master_clear),
    .rd_pop(up_pop),
    .rd_data(up_head),
    .rd_empty(up_empty),
    .rd_count(up_count)
  );

  // Draw edge jitter of up to 20 ps
  function automatic realtime jitter();
    return (real'($urandom_range(40)) - 20.0) * 0.001;
  endfunction

  // Run both clocks with random phase
  initial begin
    #(real'($urandom_range(10000)) * 0.001);
    forever begin
      #(master_period / 2.0 + jitter());
      master_clk = !master_clk;
    end
  end

  initial begin
    #(real'($urandom_range(10000)) * 0.001);
    forever begin
      #(slave_period / 2.0 + jitter());
      slave_clk = !slave_clk;
    end
  end

  task automatic fail(input string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  // Push sequence numbers at random
  logic [WIDTH-1:0] down_next = '0;
  logic [WIDTH-1:0] up_next = '0;

  always @(posedge master_clk) begin
    if (down_push && !down_full) begin
      down_next <= down_next + 1'b1;
    end
    down_push <= $urandom_range(3) != 0;
  end

  // Push slave words only in answer to popped words, as the memory side
  // answers requests. A slave round or reset drops the open answers.
  int answers_due = 0;

  always @(posedge slave_clk or negedge slave_rst_async_n) begin
    if (!slave_rst_async_n || slave_clear) begin
      answers_due = 0;
      up_push <= 1'b0;
    end else begin
      if (up_push && !up_full) begin
        up_next <= up_next + 1'b1;
        answers_due--;
      end
      if (down_pop && !down_empty) begin
        answers_due++;
      end
      up_push <= answers_due > 0 && $urandom_range(3) != 0;
    end
  end

  assign down_data = down_next;
  assign up_data = up_next;

  // Check that every round follows a reset of either side
  bit round_due = 1'b1;
  int master_clears = 0;

  always @(negedge master_rst_async_n or negedge slave_rst_async_n) begin
    round_due = 1'b1;
  end

  // Count the rare paths, so a run shows that it took them
  int rejoins = 0;
  int link_resets = 0;

  always @(negedge u_link.master_link_rst_n) begin
    link_resets++;
  end

  always @(posedge master_clk) begin
    if (master_clear) begin
      round_due = 1'b0;
      master_clears++;
    end
    if (u_link.master_state == 2'b10 && u_link.master_next == 2'b00 && u_link.slave_seen == 2'b01) begin
      rejoins++;
    end
    if (u_link.master_state == 2'b00 && u_link.master_next == 2'b01 && !round_due) begin
      fail("master started a round without a reset");
    end
  end

  // Pop and check order
  // A word may be lost only across a round, seen as a clear at the reader.
  // Every word pushed before the reader's reset or its clear is dead from
  // then on.
  logic [WIDTH-1:0] down_last = '1;
  logic [WIDTH-1:0] up_last = '1;
  logic [WIDTH-1:0] down_dead = '0;
  logic [WIDTH-1:0] up_dead = '0;
  bit down_gap = 1'b1;
  bit up_gap = 1'b1;

  always @(negedge slave_rst_async_n) begin
    down_dead = down_next;
  end

  always @(negedge master_rst_async_n) begin
    up_dead = up_next;
  end

  always @(posedge slave_clk) begin
    if (slave_clear) begin
      down_gap = 1'b1;
      down_dead = down_next;
    end
    if (down_pop && !down_empty) begin
      checks++;
      if ($isunknown(down_head)) begin
        fail("slave popped an unknown word");
      end else if (down_head >= down_next && !(down_head == down_next && down_push && !down_full)) begin
        fail($sformatf("slave popped %0d, never pushed", down_head));
      end else if (down_head < down_dead) begin
        fail($sformatf("slave popped %0d, dead below %0d", down_head, down_dead));
      end else if (down_gap && down_head <= down_last && down_last != '1) begin
        fail($sformatf("slave popped %0d after %0d", down_head, down_last));
      end else if (!down_gap && down_head != down_last + 1'b1) begin
        fail($sformatf("slave popped %0d after %0d without a round", down_head, down_last));
      end
      down_last = down_head;
      down_gap = 1'b0;
    end
    down_pop <= $urandom_range(3) != 0;
  end

  always @(posedge master_clk) begin
    if (master_clear) begin
      up_gap = 1'b1;
      up_dead = up_next;
    end
    if (up_pop && !up_empty) begin
      checks++;
      if ($isunknown(up_head)) begin
        fail("master popped an unknown word");
      end else if (up_head > up_next) begin
        fail($sformatf("master popped %0d, never pushed", up_head));
      end else if (up_head < up_dead) begin
        fail($sformatf("master popped %0d, dead below %0d", up_head, up_dead));
      end else if (up_gap && up_head <= up_last && up_last != '1) begin
        fail($sformatf("master popped %0d after %0d", up_head, up_last));
      end else if (!up_gap && up_head != up_last + 1'b1) begin
        fail($sformatf("master popped %0d after %0d without a round", up_head, up_last));
      end
      up_last = up_head;
      up_gap = 1'b0;
    end
    up_pop <= $urandom_range(3) != 0;
  end

  // Watch pointer flops that the other side reads
  // A pointer may move by one Gray step at a time. Any other change, a clear
  // included, must happen while the reading side is stopped.
  logic [3:0] down_write_gray_last;
  logic [3:0] down_read_gray_last;
  logic [2:0] up_write_gray_last;
  logic [2:0] up_read_gray_last;

  always @(posedge master_clk) begin
    #0.1;
    if (u_down.write_gray != down_write_gray_last && $countones(u_down.write_gray ^ down_write_gray_last) != 1 && slave_run) begin
      fail("master write pointer jumped while the slave ran");
    end
    if (master_clear && down_write_gray_last != '0 && slave_run) begin
      fail("master write pointer cleared while the slave ran");
    end
    if (u_up.read_gray != up_read_gray_last && $countones(u_up.read_gray ^ up_read_gray_last) != 1 && slave_run) begin
      fail("master read pointer jumped while the slave ran");
    end
    down_write_gray_last = u_down.write_gray;
    up_read_gray_last = u_up.read_gray;
    if (master_run && (down_free > 4'd8 || up_count > 3'd4)) begin
      fail($sformatf("master sees free %0d and count %0d", down_free, up_count));
    end
  end

  always @(posedge slave_clk) begin
    #0.1;
    if (u_up.write_gray != up_write_gray_last && $countones(u_up.write_gray ^ up_write_gray_last) != 1 && master_run) begin
      fail("slave write pointer jumped while the master ran");
    end
    if (u_down.read_gray != down_read_gray_last && $countones(u_down.read_gray ^ down_read_gray_last) != 1 && master_run) begin
      fail("slave read pointer jumped while the master ran");
    end
    up_write_gray_last = u_up.write_gray;
    down_read_gray_last = u_down.read_gray;
    if (slave_run && (up_free > 3'd4 || down_count > 4'd8)) begin
      fail($sformatf("slave sees free %0d and count %0d", up_free, down_count));
    end
  end

  // Check that each side starts from an empty FIFO
  logic master_run_last = 1'b0;
  logic slave_run_last = 1'b0;

  always @(posedge master_clk) begin
    if (master_run && !master_run_last && (down_free != 4'd8 || down_wr_ptr != '0)) begin
      fail($sformatf("master resumed with pointer %0d and %0d free", down_wr_ptr, down_free));
    end
    master_run_last <= master_run;
  end

  always @(posedge slave_clk) begin
    if (slave_run && !slave_run_last && (up_free != 3'd4 || up_wr_ptr != '0)) begin
      fail($sformatf("slave resumed with pointer %0d and %0d free", up_wr_ptr, up_free));
    end
    slave_run_last <= slave_run;
  end

  // Clear master pointers at reset on +break=async_clear, as a design
  // without the link controller would. The run must fail.
  always @(negedge master_rst_n) begin
    if (break_mode == "async_clear") begin
      u_down.write_binary = '0;
      u_down.write_gray = '0;
      u_up.read_binary = '0;
      u_up.read_gray = '0;
    end
  end

  // Put the slave back into RUN as its reset ends on +break=slave_run, so it
  // skips its round. Old words then replay, and the run must fail.
  always @(posedge slave_rst_n) begin
    if (break_mode == "slave_run") begin
      #0.1;
      u_link.slave_state = 2'b00;
    end
  end

  // Wait for both sides to run, or report a deadlock
  task automatic wait_running(input string after);
    realtime limit;
    limit = $realtime + 60.0 * (master_period + slave_period);
    while (!(master_run && slave_run) && $realtime < limit) begin
      #1.0;
    end
    if (!(master_run && slave_run)) begin
      fail($sformatf("link still stopped long after %s", after));
    end
  endtask

  // Reset one side, the other or both, at random phases and lengths
  initial begin
    int choice;
    int clears;
    realtime length;
    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end
    void'($value$plusargs("master_period=%f", master_period));
    void'($value$plusargs("slave_period=%f", slave_period));
    void'($value$plusargs("break=%s", break_mode));
    $display("link fifo: seed %0d, master period %0.3f ns, slave period %0.3f ns", seed, master_period, slave_period);
    if (break_mode == "async_clear") begin
      $display("link fifo: master reset clears its pointers at once");
    end
    if (break_mode == "slave_run") begin
      $display("link fifo: slave reset returns the slave to RUN");
    end

    #(3.0 * master_period);
    master_rst_async_n = 1'b1;
    #(real'($urandom_range(20000)) * 0.001);
    slave_rst_async_n = 1'b1;
    wait_running("power-up");
    if ($isunknown({master_run, master_clear, slave_run, slave_clear, down_full, down_empty, up_full, up_empty,
                    down_free, down_count, up_free, up_count})) begin
      fail("control signal unknown after reset");
    end

    for (int i = 1; i <= RESETS; i++) begin
      #(real'($urandom_range(1500, 10)) * 0.1 * slave_period + real'($urandom_range(1000)) * 0.001);
      choice = $urandom_range(11);
      length = real'($urandom_range(6000, 200)) * 0.01;
      if (choice < 4) begin
        master_rst_async_n = 1'b0;
        #(length);
        master_rst_async_n = 1'b1;
      end else if (choice < 8) begin
        slave_rst_async_n = 1'b0;
        #(length);
        slave_rst_async_n = 1'b1;
      end else if (choice >= 10) begin
        // Reset the slave again while the master clears or releases its side
        clears = master_clears;
        master_rst_async_n = 1'b0;
        #(length);
        master_rst_async_n = 1'b1;
        while (master_clears == clears && !(master_run && slave_run)) begin
          #1.0;
        end
        if (choice == 11) begin
          // Catch the slave just back in RUN, before the master follows
          while (!slave_run && !master_run) begin
            #0.5;
          end
          #(real'($urandom_range(1500)) * 0.001 * slave_period);
        end else begin
          #(real'($urandom_range(2000)) * 0.001 * master_period);
        end
        slave_rst_async_n = 1'b0;
        #(real'($urandom_range(2000, 10)) * 0.01);
        slave_rst_async_n = 1'b1;
      end else begin
        slave_rst_async_n = 1'b0;
        #(length);
        master_rst_async_n = 1'b0;
        #(real'($urandom_range(3000)) * 0.01);
        slave_rst_async_n = 1'b1;
        #(length);
        master_rst_async_n = 1'b1;
      end
      if (choice == 9 || $urandom_range(3) == 0) begin
        wait_running($sformatf("reset %0d", i));
      end
      if (i % 40 == 0) begin
        $display("link fifo: %0d resets, %0d words checked, %0d errors", i, checks, errors);
      end
    end
    wait_running("the last reset");
    #(40.0 * master_period);

    if (errors == 0 && checks > 1000) begin
      $display("link fifo: %0d rounds, %0d link resets, %0d rounds rejoined from WAIT", master_clears, link_resets, rejoins);
      $display("LINK FIFO PASS: %0d resets, %0d words checked", RESETS, checks);
      $finish;
    end else begin
      $fatal(1, "LINK FIFO FAIL: %0d errors, %0d words checked", errors, checks);
    end
  end

  // Stop a hung run
  initial begin
    #2ms;
    $fatal(1, "LINK FIFO FAIL: watchdog expired");
  end

endmodule
