// Memory side smoke bench

`timescale 1ns / 1ps

module fbc_mem_side_tb;

  import fbc_pkg::*;

  localparam int CAS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_run = 1'b0;
  logic link_clear = 1'b0;

  always #5 clk = !clk;

  // Queue stand-ins
  logic [PQ_WIDTH-1:0] pq_mem [256];
  logic [WD_WIDTH-1:0] wd_mem [256];
  logic [HQ_WIDTH-1:0] hq_mem [256];
  logic [DQ_WIDTH-1:0] dq_mem [256];
  int pq_head = 0;
  int pq_tail = 0;
  int wd_head = 0;
  int wd_tail = 0;
  int hq_head = 0;
  int hq_tail = 0;
  int dq_head = 0;
  int dq_tail = 0;

  logic pq_rd_pop;
  logic wd_rd_pop;
  logic hq_rd_pop;
  logic dq_rd_pop;
  logic rr_wr_push;
  logic [RR_WIDTH-1:0] rr_wr_data;
  logic [4:0] rr_wr_free;
  logic [4:0] rr_wr_ptr = '0;
  logic [4:0] rr_rd_ptr = '0;
  logic [4:0] rr_rd_seen_1 = '0;
  logic [4:0] rr_wr_rd_ptr_seen = '0;
  logic [RR_WIDTH-1:0] rr_mem [16];

  logic acc_valid = 1'b0;
  logic acc_write = 1'b0;
  logic [7:0] acc_addr = '0;
  logic [31:0] acc_wdata = '0;
  logic [31:0] acc_rdata;
  logic mem_initialized;
  logic clear_busy;

  logic dfi_cke;
  logic dfi_cs_n;
  logic dfi_ras_n;
  logic dfi_cas_n;
  logic dfi_we_n;
  logic [1:0] dfi_bank;
  logic [12:0] dfi_address;
  logic dfi_wrdata_en;
  logic [63:0] dfi_wrdata;
  logic [7:0] dfi_wrdata_mask;
  logic dfi_rddata_en;
  logic dfi_rddata_valid = 1'b0;
  logic [63:0] dfi_rddata = '0;

  fbc_mem_side dut (.test_enable(1'b0), .*);

  assign rr_wr_free = 5'd16 - (rr_wr_ptr - rr_wr_rd_ptr_seen);

  // Pop the stand-in queues
  always @(posedge clk) begin
    if (pq_rd_pop && (pq_head != pq_tail)) pq_head <= pq_head + 1;
    if (wd_rd_pop && (wd_head != wd_tail)) wd_head <= wd_head + 1;
    if (hq_rd_pop && (hq_head != hq_tail)) hq_head <= hq_head + 1;
    if (dq_rd_pop && (dq_head != dq_tail)) dq_head <= dq_head + 1;
  end

  logic [PQ_WIDTH-1:0] pq_rd_data;
  logic [WD_WIDTH-1:0] wd_rd_data;
  logic [HQ_WIDTH-1:0] hq_rd_data;
  logic [DQ_WIDTH-1:0] dq_rd_data;
  logic pq_rd_empty;
  logic wd_rd_empty;
  logic hq_rd_empty;
  logic dq_rd_empty;

  assign pq_rd_data = pq_mem[pq_head % 256];
  assign wd_rd_data = wd_mem[wd_head % 256];
  assign hq_rd_data = hq_mem[hq_head % 256];
  assign dq_rd_data = dq_mem[dq_head % 256];
  assign pq_rd_empty = (pq_head == pq_tail);
  assign wd_rd_empty = (wd_head == wd_tail);
  assign hq_rd_empty = (hq_head == hq_tail);
  assign dq_rd_empty = (dq_head == dq_tail);

  // Return FIFO stand-in, drained one word every other cycle
  logic [63:0] returned [$];
  logic [1:0] returned_dest [$];
  logic drain_phase = 1'b0;
  int errors = 0;

  always @(posedge clk) begin
    if (rr_wr_push) begin
      if (rr_wr_free == 0) begin
        $error("push into a full return FIFO");
        errors++;
      end
      rr_mem[rr_wr_ptr[3:0]] <= rr_wr_data;
      rr_wr_ptr <= rr_wr_ptr + 1'b1;
    end
    drain_phase <= !drain_phase;
    if (drain_phase && (rr_rd_ptr != rr_wr_ptr)) begin
      returned.push_back(rr_mem[rr_rd_ptr[3:0]][63:0]);
      returned_dest.push_back(rr_mem[rr_rd_ptr[3:0]][65:64]);
      rr_rd_ptr <= rr_rd_ptr + 1'b1;
    end
    rr_rd_seen_1 <= rr_rd_ptr;
    rr_wr_rd_ptr_seen <= rr_rd_seen_1;
  end

  // SDRAM device and PHY model
  logic [63:0] memory [logic [22:0]];
  logic bank_active [4];
  logic [11:0] bank_row [4];
  longint cycle = 0;
  longint last_activate [4];
  longint last_precharge [4];
  longint last_write_end [4];
  longint last_activate_any = -100;
  longint last_refresh = -100;
  longint last_mode = -100;
  int refreshes = 0;
  longint longest_open = 0;
  int reads_on_bus = 0;
  int writes_on_bus = 0;
  logic [22:0] write_address [$];
  logic [22:0] read_address [$];
  longint read_due [$];
  logic [63:0] phy_delay_data [2];
  logic phy_delay_valid [2];
  logic device_drives;

  function automatic logic [22:0] word_of(int bank, logic [11:0] row, logic [8:0] column);
    return {row, 2'(bank), column};
  endfunction

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 1'b0;
      last_activate[b] = -100;
      last_precharge[b] = -100;
      last_write_end[b] = -100;
    end
  end

  task automatic fail(string text);
    $error("cycle %0d: %s", cycle, text);
    errors++;
  endtask

  always @(posedge clk) begin
    logic [3:0] command;
    int b;
    cycle <= cycle + 1;
    command = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n};
    b = dfi_bank;
    if (rst_n && dfi_cke && !dfi_cs_n) begin
      if ((command != CMD_NOP) && (cycle - last_refresh < 7)) fail("command inside tRFC");
      if ((command != CMD_NOP) && (cycle - last_mode < 2)) fail("command inside tMRD");
      case (command)
        CMD_ACTIVE: begin
          if (bank_active[b]) fail("ACT to an active bank");
          if (cycle - last_precharge[b] < 2) fail("tRP");
          if (cycle - last_activate[b] < 7) fail("tRC");
          if (cycle - last_activate_any < 2) fail("tRRD");
          bank_active[b] = 1'b1;
          bank_row[b] = dfi_address[11:0];
          last_activate[b] = cycle;
          last_activate_any = cycle;
        end
        CMD_PRECHARGE: begin
          for (int k = 0; k < 4; k++) begin
            if (dfi_address[10] || (k == b)) begin
              if (bank_active[k] && (cycle - last_activate[k] < 5)) fail("tRAS");
              if (bank_active[k] && (cycle - last_write_end[k] < 2)) fail("tWR");
              if (bank_active[k] && (cycle - last_activate[k] > longest_open)) longest_open = cycle - last_activate[k];
              bank_active[k] = 1'b0;
              last_precharge[k] = cycle;
            end
          end
        end
        CMD_READ: begin
          if (!bank_active[b]) fail("READ to an idle bank");
          if (cycle - last_activate[b] < 2) fail("tRCD on READ");
          for (int k = 0; k < 4; k++) begin
            read_address.push_back(word_of(b, bank_row[b], {dfi_address[8:2], 2'(k)}));
            read_due.push_back(cycle + CAS + k);
          end
        end
        CMD_WRITE: begin
          if (!bank_active[b]) fail("WRITE to an idle bank");
          if (cycle - last_activate[b] < 2) fail("tRCD on WRITE");
          for (int k = 0; k < 4; k++) begin
            write_address.push_back(word_of(b, bank_row[b], {dfi_address[8:2], 2'(k)}));
          end
          last_write_end[b] = cycle + 3;
        end
        CMD_REFRESH: begin
          for (int k = 0; k < 4; k++) begin
            if (bank_active[k]) fail("REF with a bank active");
            if (cycle - last_precharge[k] < 2) fail("tRP before REF");
          end
          last_refresh = cycle;
          refreshes++;
        end
        CMD_MODE: begin
          if (dfi_address[6:4] != 3'(CAS)) fail("mode register CAS latency");
          if (dfi_address[2:0] != 3'b010) fail("mode register burst length");
          last_mode = cycle;
        end
        default: ;
      endcase
    end

    // Write data in the WRITE cycle and the three after
    if (dfi_wrdata_en) begin
      if (write_address.size() == 0) begin
        fail("write data without a WRITE");
      end else begin
        logic [22:0] address;
        logic [63:0] word;
        address = write_address.pop_front();
        word = memory.exists(address) ? memory[address] : 64'd0;
        for (int k = 0; k < 8; k++) begin
          if (!dfi_wrdata_mask[k]) word[8*k +: 8] = dfi_wrdata[8*k +: 8];
        end
        memory[address] = word;
        writes_on_bus++;
      end
    end else if (write_address.size() != 0) begin
      fail("WRITE without its data");
    end

    // Read data from the device, returned by the PHY two cycles later
    device_drives = (read_due.size() != 0) && (read_due[0] == cycle);
    if (device_drives != dfi_rddata_en) fail("rddata_en does not frame the read burst");
    if (device_drives && dfi_wrdata_en) fail("data bus driven by both sides");
    phy_delay_valid[1] <= phy_delay_valid[0];
    phy_delay_data[1] <= phy_delay_data[0];
    phy_delay_valid[0] <= device_drives;
    if (device_drives) begin
      logic [22:0] address;
      address = read_address.pop_front();
      void'(read_due.pop_front());
      phy_delay_data[0] <= memory.exists(address) ? memory[address] : 64'd0;
      reads_on_bus++;
    end
    dfi_rddata_valid <= phy_delay_valid[1];
    dfi_rddata <= phy_delay_valid[1] ? phy_delay_data[1] : 64'hDEAD_BEEF_DEAD_BEEF;
  end

  // Stimulus helpers
  logic [63:0] expected [logic [22:0]];

  task automatic register_write(logic [7:0] address, logic [31:0] value);
    @(negedge clk);
    acc_valid = 1'b1;
    acc_write = 1'b1;
    acc_addr = address;
    acc_wdata = value;
    @(negedge clk);
    acc_valid = 1'b0;
    acc_write = 1'b0;
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    acc_valid = 1'b1;
    acc_write = 1'b0;
    acc_addr = address;
    @(negedge clk);
    acc_valid = 1'b0;
    value = acc_rdata;
  endtask

  function automatic logic [63:0] pattern(logic [22:0] word, int salt);
    return {word, 9'(salt), word, 9'(salt)} ^ 64'h5A5A_0F0F_3C3C_9696;
  endfunction

  function automatic logic [63:0] old_value(logic [22:0] word);
    return expected.exists(word) ? expected[word] : 64'd0;
  endfunction

  task automatic pipe_write(logic [20:0] line, int salt, logic [7:0] enables, logic [63:0] bit_mask);
    pq_mem[pq_tail % 256] = {PQ_WRITE, line};
    for (int k = 0; k < 4; k++) begin
      logic [22:0] word;
      logic [63:0] value;
      logic [63:0] merged;
      word = {line, 2'(k)};
      value = pattern(word, salt);
      wd_mem[wd_tail % 256] = {enables, value};
      wd_tail++;
      merged = old_value(word);
      for (int j = 0; j < 64; j++) begin
        if (enables[j / 8] && bit_mask[j]) merged[j] = value[j];
      end
      expected[word] = merged;
    end
    pq_tail++;
  endtask

  task automatic pipe_mask(logic [63:0] bit_mask);
    pq_mem[pq_tail % 256] = {PQ_MASK, 21'd0};
    wd_mem[wd_tail % 256] = {8'h00, bit_mask};
    wd_tail++;
    pq_tail++;
  endtask

  task automatic pipe_read(logic [20:0] line);
    pq_mem[pq_tail % 256] = {PQ_READ, line};
    pq_tail++;
  endtask

  task automatic collect(int words, logic [1:0] dest, logic [20:0] lines [$]);
    int waited;
    waited = 0;
    while ((returned.size() < words) && (waited < 5000)) begin
      @(posedge clk);
      waited++;
    end
    if (returned.size() < words) begin
      fail($sformatf("only %0d of %0d read words returned", returned.size(), words));
      return;
    end
    for (int n = 0; n < words; n++) begin
      logic [22:0] word;
      logic [63:0] data;
      logic [1:0] tag;
      word = {lines[n / 4], 2'(n % 4)};
      data = returned.pop_front();
      tag = returned_dest.pop_front();
      if (tag != dest) fail($sformatf("word %h returned to %0d, not %0d", word, tag, dest));
      if (data !== old_value(word)) fail($sformatf("word %h read %h, expected %h", word, data, old_value(word)));
    end
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (((pq_head != pq_tail) || (wd_head != wd_tail) || (hq_head != hq_tail) || (dq_head != dq_tail) || clear_busy) && (waited < 100000)) begin
      @(posedge clk);
      waited++;
    end
    settle(40);
  endtask

  logic [20:0] lines [$];
  logic [31:0] value;

  // Count data cycles on the bus and feed display reads while measuring
  logic measuring = 1'b0;
  longint busy_cycles = 0;
  longint measured_cycles = 0;
  int display_lines = 0;
  int display_gap = 0;

  always @(posedge clk) begin
    if (measuring) begin
      measured_cycles <= measured_cycles + 1;
      if (dfi_wrdata_en || dfi_rddata_en) busy_cycles <= busy_cycles + 1;
      display_gap <= display_gap + 1;
      if ((display_gap >= 20) && (dq_tail - dq_head < 4)) begin
        dq_mem[dq_tail % 256] <= 21'h100000 + 21'(display_lines);
        dq_tail <= dq_tail + 1;
        display_lines <= display_lines + 1;
        display_gap <= 0;
      end
    end
  end

  initial begin
    $display("reset");
    settle(3);
    rst_n = 1'b1;
    settle(5);
    link_run = 1'b1;

    // Outputs known after reset
    if ($isunknown({pq_rd_pop, wd_rd_pop, hq_rd_pop, dq_rd_pop, rr_wr_push, mem_initialized, clear_busy, acc_rdata})) fail("unknown control output after reset");
    if ($isunknown({dfi_cke, dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_bank, dfi_address, dfi_wrdata_en, dfi_wrdata, dfi_wrdata_mask, dfi_rddata_en})) fail("unknown PHY output after reset");

    // Initialization
    $display("initialization");
    for (int n = 0; (n < 200) && !mem_initialized; n++) @(posedge clk);
    if (!mem_initialized) fail("no initialization");
    if (refreshes != 8) fail($sformatf("%0d refreshes in initialization", refreshes));

    // Registers and microcode
    $display("registers");
    register_read(8'h00, value);
    if (value != 32'h0225) fail($sformatf("microcode word 0 reads %h", value));
    register_read(REG_T_RAS, value);
    if (value != 32'd5) fail($sformatf("T_RAS reads %0d", value));
    register_write(REG_SLICE_DISP, 32'd40);
    register_read(REG_SLICE_DISP, value);
    if (value != 32'd40) fail("SLICE_DISP does not hold a write");

    // Line writes, read back, with two rows of bank 0 alternating
    $display("line writes and reads");
    lines = {21'h000000, 21'h000001, 21'h000200, 21'h000080, 21'h000201, 21'h000002, 21'h000100, 21'h000203};
    foreach (lines[n]) pipe_write(lines[n], n, 8'hFF, '1);
    foreach (lines[n]) pipe_read(lines[n]);
    collect(4 * lines.size(), DEST_PIPE, lines);
    wait_idle();

    // Partial byte enables and a bit mask
    $display("bit-mask writes");
    pipe_write(21'h000001, 20, 8'h0F, '1);
    pipe_mask(64'h0000_FFFF_0000_FFFF);
    pipe_write(21'h000002, 21, 8'hFF, 64'h0000_FFFF_0000_FFFF);
    pipe_write(21'h000201, 22, 8'h3C, 64'h0000_FFFF_0000_FFFF);
    pipe_mask('1);
    pipe_write(21'h000080, 23, 8'hFF, '1);
    lines = {21'h000001, 21'h000002, 21'h000201, 21'h000080};
    foreach (lines[n]) pipe_read(lines[n]);
    collect(4 * lines.size(), DEST_PIPE, lines);
    wait_idle();

    // Rectangle clear
    $display("clear");
    register_write(REG_CLEAR_BASE, 32'd1029);
    register_write(REG_CLEAR_WIDTH, 32'd10);
    register_write(REG_CLEAR_PITCH, 32'd2048);
    register_write(REG_CLEAR_HEIGHT, 32'd3);
    register_write(REG_CLEAR_COLOR_LO, 32'h1234_5678);
    register_write(REG_CLEAR_COLOR_HI, 32'h9ABC_DEF0);
    for (int y = 0; y < 3; y++) begin
      for (int x = 0; x < 10; x++) begin
        expected[23'(1029 + 2048 * y + x)] = 64'h9ABC_DEF0_1234_5678;
      end
    end
    pq_mem[pq_tail % 256] = {PQ_CLEAR, 21'd0};
    pq_tail++;
    pipe_read(21'h000100);
    settle(2);
    if (!clear_busy) fail("clear_busy not raised");
    wait_idle();
    lines = {};
    for (int y = 0; y < 3; y++) begin
      for (int l = 0; l < 4; l++) begin
        lines.push_back(21'((1029 + 2048 * y) / 4 + l));
      end
    end
    lines.push_front(21'h000100);
    foreach (lines[n]) if (n > 0) pipe_read(lines[n]);
    collect(4 * lines.size(), DEST_PIPE, lines);
    wait_idle();

    // Host line write and read
    $display("host");
    for (int k = 0; k < 4; k++) begin
      logic [22:0] word;
      word = {21'h000301, 2'(k)};
      hq_mem[hq_tail % 256] = {HQ_WRITE, (k == 3), 21'h000301, 8'hFF, pattern(word, 40)};
      hq_tail++;
      expected[word] = pattern(word, 40);
    end
    hq_mem[hq_tail % 256] = {HQ_READ, 1'b1, 21'h000301, 8'h00, 64'd0};
    hq_tail++;
    lines = {21'h000301};
    collect(4, DEST_HOST, lines);
    wait_idle();

    // Display stream
    $display("display");
    lines = {};
    for (int n = 0; n < 12; n++) begin
      dq_mem[dq_tail % 256] = 21'(n * 3);
      dq_tail++;
      lines.push_back(21'(n * 3));
    end
    collect(48, DEST_DISP, lines);
    wait_idle();

    // Refresh at a short interval
    $display("refresh");
    register_write(REG_REFRESH_INTERVAL, 32'd100);
    settle(1600);
    refreshes = 0;
    settle(2000);
    if ((refreshes < 18) || (refreshes > 22)) fail($sformatf("%0d refreshes in 2000 cycles", refreshes));

    // Row-open limit on a long run of one row
    $display("row-open limit");
    register_write(REG_ROW_OPEN_LIMIT, 32'd60);
    longest_open = 0;
    lines = {};
    for (int n = 0; n < 40; n++) begin
      pipe_write(21'(n), 70 + n, 8'hFF, '1);
      lines.push_back(21'(n));
    end
    wait_idle();
    foreach (lines[n]) pipe_read(lines[n]);
    collect(4 * lines.size(), DEST_PIPE, lines);
    wait_idle();
    if ((longest_open < 60) || (longest_open > 80)) fail($sformatf("row stayed open %0d cycles under a limit of 60", longest_open));
    register_write(REG_ROW_OPEN_LIMIT, 32'd10000);

    // Core-side link drop in the middle of traffic
    $display("link drop");
    lines = {21'h000010, 21'h000011, 21'h000012};
    foreach (lines[n]) pipe_write(lines[n], 50 + n, 8'hFF, '1);
    settle(6);
    link_run = 1'b0;
    settle(30);
    pq_head = pq_tail;
    wd_head = wd_tail;
    returned = {};
    returned_dest = {};
    link_run = 1'b1;
    settle(5);
    foreach (lines[n]) pipe_write(lines[n], 60 + n, 8'hFF, '1);
    foreach (lines[n]) pipe_read(lines[n]);
    collect(12, DEST_PIPE, lines);
    wait_idle();

    // Full-screen clear beside the display stream
    if ($test$plusargs("clear_rate")) begin
      $display("full-screen clear with display reads");
      register_write(REG_REFRESH_INTERVAL, 32'd1500);
      register_write(REG_CLEAR_BASE, 32'd0);
      register_write(REG_CLEAR_WIDTH, 32'd640);
      register_write(REG_CLEAR_PITCH, 32'd640);
      register_write(REG_CLEAR_HEIGHT, 32'd480);
      measuring = 1'b1;
      pq_mem[pq_tail % 256] = {PQ_CLEAR, 21'd0};
      pq_tail++;
      settle(4);
      while (clear_busy) @(posedge clk);
      measuring = 1'b0;
      $display("FIGURE clear_bus_pct %0.1f", 100.0 * real'(busy_cycles) / real'(measured_cycles));
      $display("display lines read during the clear: %0d", display_lines);
      if (100 * busy_cycles < 85 * measured_cycles) fail("clear below 85% data on the bus");
      for (int n = 0; n < 8; n++) begin
        if (memory[23'(n * 38411)] !== 64'h9ABC_DEF0_1234_5678) fail("clear missed a word");
      end
      settle(100);
      returned = {};
      returned_dest = {};
    end

    if (write_address.size() != 0) fail("writes left without data");
    $display("bus beats: %0d written, %0d read", writes_on_bus, reads_on_bus);
    if (errors == 0) begin
      $display("PASS fbc_mem_side smoke bench");
    end else begin
      $display("FAIL fbc_mem_side smoke bench, %0d errors", errors);
      $error("smoke bench failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $error("timeout");
    $finish;
  end

endmodule
