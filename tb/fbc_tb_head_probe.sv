// Sequencer head-to-port probe

`timescale 1ns/1ps

// A request is at the head in the memory cycle that starts with the rising edge that loads it into entry 0 of the
// sequencer's command queue, by an enqueue into an empty queue or by the pop of the entry ahead of it. It is at the
// PHY port in the cycle in which its first READ or WRITE stands on dfi_cs_n, dfi_ras_n, dfi_cas_n and dfi_we_n.
// Both are sampled in mid-cycle, as the device model samples the port, and the latency is the number of memory
// cycles from the first to the second. A request counts only on an open row without contention: a line read or
// an unmasked line write whose row was open at least T_RCD cycles when it reached the head, with no other queue
// entry, no refresh request and no other command from its arrival to its command, and an idle data bus at arrival.
// This probe reads the sequencer's queue by name, so it runs on the RTL only.
module fbc_tb_head_probe
  import fbc_tb_pkg::*;
#(
  parameter int LIMIT = 4
);

  localparam logic [1:0] TYPE_READ = 2'd0;
  localparam logic [1:0] TYPE_WRITE = 2'd1;

  longint cycle = 0;

  // Request being timed
  bit timing = 0;
  bit clean = 0;
  longint head_cycle = 0;
  logic [1:0] head_type;
  logic [1:0] head_bank;
  logic [11:0] head_row;
  bit was_valid = 0;
  bit was_pop = 0;

  // Results
  int worst[2] = '{0, 0};
  int seen[2][int];
  int counted[2] = '{0, 0};
  int skipped = 0;

  function automatic bit row_ready(logic [1:0] bank, logic [11:0] row);
    return kairouan_fbc_tb.u_sdram.active[bank] && kairouan_fbc_tb.u_sdram.open_row[bank] == row &&
           kairouan_fbc_tb.u_sdram.cycle - kairouan_fbc_tb.u_sdram.act_cycle[bank] >= kairouan_fbc_tb.u_sdram.t_rcd;
  endfunction

  function automatic bit bus_idle();
    return kairouan_fbc_tb.u_sdram.read_due.size() == 0 && kairouan_fbc_tb.u_sdram.write_beats_left == 0 &&
           kairouan_fbc_tb.u_sdram.cycle - kairouan_fbc_tb.u_sdram.column_cycle >= 8;
  endfunction

  function automatic void finish(bit is_write);
    int latency;
    latency = int'(cycle - head_cycle);
    if (!clean) begin
      skipped++;
      return;
    end
    counted[is_write]++;
    seen[is_write][latency] = seen[is_write].exists(latency) ? seen[is_write][latency] + 1 : 1;
    if (latency > worst[is_write]) worst[is_write] = latency;
    if (latency > LIMIT) begin
      fail($sformatf("head to port: %s to bank %0d row %h took %0d memory cycles from the queue head, at most %0d",
                     is_write ? "line write" : "line read", head_bank, head_row, latency, LIMIT));
    end
  endfunction

  always @(negedge kairouan_fbc_tb.clk_mem) begin
    logic [3:0] port_command;
    bit arrived;
    cycle++;
    if (kairouan_fbc_tb.rst_mem_n === 1'b1) begin
      port_command = {kairouan_fbc_tb.dfi_cs_n, kairouan_fbc_tb.dfi_ras_n, kairouan_fbc_tb.dfi_cas_n,
                      kairouan_fbc_tb.dfi_we_n};

      // Watch the command of the request being timed
      if (timing) begin
        if (port_command == 4'b0101 || port_command == 4'b0100) begin
          if (kairouan_fbc_tb.dfi_bank != head_bank || (port_command == 4'b0100) != (head_type == TYPE_WRITE)) begin
            clean = 0;
          end
          finish(port_command == 4'b0100);
          timing = 0;
        end else begin
          if (port_command[3] == 1'b0 && port_command != 4'b0111) clean = 0;
          if (kairouan_fbc_tb.dut.u_mem_side.u_sequencer.refresh_request ||
              kairouan_fbc_tb.dut.u_mem_side.u_sequencer.entry_valid[3:1] != 3'b000) begin
            clean = 0;
          end
        end
      end

      // Take a request that has just reached the head
      arrived = kairouan_fbc_tb.dut.u_mem_side.u_sequencer.entry_valid[0] && (!was_valid || was_pop);
      if (arrived) begin
        if (timing) skipped++;
        timing = 0;
        head_type = kairouan_fbc_tb.dut.u_mem_side.u_sequencer.entry_type[0];
        head_bank = kairouan_fbc_tb.dut.u_mem_side.u_sequencer.entry_bank[0];
        head_row = kairouan_fbc_tb.dut.u_mem_side.u_sequencer.entry_row[0];
        if (head_type == TYPE_READ || head_type == TYPE_WRITE) begin
          timing = 1;
          head_cycle = cycle;
          clean = row_ready(head_bank, head_row) && bus_idle() &&
                  !kairouan_fbc_tb.dut.u_mem_side.u_sequencer.refresh_request &&
                  !kairouan_fbc_tb.dut.u_mem_side.u_sequencer.system_active &&
                  kairouan_fbc_tb.dut.u_mem_side.u_sequencer.entry_valid[3:1] == 3'b000;
        end
      end
      was_valid = kairouan_fbc_tb.dut.u_mem_side.u_sequencer.entry_valid[0];
      was_pop = kairouan_fbc_tb.dut.u_mem_side.u_sequencer.pop;
    end
  end

  // Print the worst latencies, and fail a run that timed too few requests to judge
  function automatic void report(int needed);
    note($sformatf("head to port: %0d line reads and %0d line writes timed on open rows, %0d requests with contention left out",
                   counted[0], counted[1], skipped));
    foreach (seen[kind]) begin
      foreach (seen[kind][latency]) begin
        note($sformatf("head to port: %0d %s in %0d memory cycles", seen[kind][latency], kind ? "writes" : "reads",
                       latency));
      end
    end
    $display("FIGURE head_to_port_read_cycles %0d", worst[0]);
    $display("FIGURE head_to_port_write_cycles %0d", worst[1]);
    if (counted[0] < needed || counted[1] < needed) begin
      fail($sformatf("head to port: only %0d reads and %0d writes met the conditions, %0d of each are needed", counted[0],
                     counted[1], needed));
    end
  endfunction

endmodule
