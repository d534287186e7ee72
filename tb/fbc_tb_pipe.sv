// Pipeline port driver and checker

`timescale 1ns/1ps

module fbc_tb_pipe
  import fbc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [25:0] wr_addr,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_be,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [25:0] rd_addr,
  input  logic        rdata_valid,
  output logic        rdata_ready,
  input  logic [63:0] rdata
);

  typedef struct {
    bit [25:0] address;
    value_t data;
    bit [7:0] byte_enable;
    int delay;
    int number;
  } write_item_t;

  typedef struct {
    bit [25:0] address;
    int delay;
    int after_write;
  } read_item_t;

  bit enabled = 0;
  longint cycle = 0;
  bit reset_at_edge = 0;

  // Requests waiting to be offered
  write_item_t write_queue[$];
  read_item_t read_queue[$];
  int writes_queued = 0;

  // Offers on the port
  bit write_offered = 0;
  write_item_t write_current;
  bit write_ready_seen = 0;
  longint write_next = 0;
  bit read_offered = 0;
  read_item_t read_current;
  bit read_ready_seen = 0;
  longint read_next = 0;

  // Accepted writes by number
  int writes_accepted = 0;
  longint write_accept_cycle[int];
  int reads_accepted = 0;

  // Expected responses in request order
  int expect_ids[$];
  bit expect_droppable[int];
  int next_id = 0;
  int responses = 0;
  int responses_dropped = 0;
  bit response_seen = 0;
  value_t response_data = '0;

  // Response handshake
  int rdata_ready_percent = 100;

  // Throughput measurement
  bit measure = 0;
  longint measure_offered = 0;
  longint measure_accepted = 0;

  // Same-cycle write and read of one word
  int same_cycle_hits = 0;
  int misaligned_accepted = 0;

  // Random traffic inside a region
  bit generate_traffic = 0;
  word_t region_base = '0;
  int region_words = 1;
  int read_percent = 30;
  int line_percent = 20;
  int force_bank = -1;
  bit switch_request = 0;
  word_t switch_base = '0;
  bit switch_drop = 0;
  bit switch_core_reset = 0;
  int switches = 0;

  initial begin
    wr_valid = 0;
    wr_addr = '0;
    wr_data = '0;
    wr_be = '0;
    rd_valid = 0;
    rd_addr = '0;
    rdata_ready = 0;
  end

  function automatic void queue_write(bit [25:0] address, value_t data, bit [7:0] byte_enable, int delay = 0);
    write_item_t item;
    item.address = address;
    item.data = data;
    item.byte_enable = byte_enable;
    item.delay = delay;
    writes_queued++;
    item.number = writes_queued;
    write_queue.push_back(item);
  endfunction

  // A delay of -1 offers the read together with the write it follows
  function automatic void queue_read(bit [25:0] address, int delay = 0, int after_write = -1);
    read_item_t item;
    item.address = address;
    item.delay = delay;
    item.after_write = after_write;
    read_queue.push_back(item);
  endfunction

  function automatic bit idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && !write_offered && !read_offered;
  endfunction

  function automatic int outstanding();
    return expect_ids.size();
  endfunction

  // A reset of the core domain loses every read not yet answered
  function automatic void forget_reads();
    foreach (expect_ids[i]) reference::forget_snapshot(expect_ids[i]);
    expect_ids.delete();
    expect_droppable.delete();
  endfunction

  // A reset of the memory domain may leave reads unanswered
  function automatic void allow_drops();
    foreach (expect_ids[i]) expect_droppable[expect_ids[i]] = 1;
  endfunction

  function automatic void discard_requests();
    write_queue.delete();
    read_queue.delete();
  endfunction

  // Act on a reset at the next edge, after the transfers of the edge before it are settled
  function automatic void request_switch(word_t base, bit drop, bit core_reset);
    switch_base = base;
    switch_drop = drop;
    switch_core_reset = core_reset;
    switch_request = 1;
  endfunction

  function automatic word_t random_word();
    word_t word;
    word = region_base + word_t'(random_range(0, region_words - 1));
    if (force_bank >= 0) word[10:9] = 2'(force_bank);
    return word;
  endfunction

  // Queue one random write, or a whole line of them
  function automatic void random_writes();
    write_item_t item;
    word_t word;
    int count;
    word = random_word();
    count = 1;
    if (random_range(0, 99) < line_percent) begin
      word[1:0] = 2'b00;
      count = 4;
    end
    for (int i = 0; i < count; i++) begin
      item.address = {word + word_t'(i), 3'b000};
      item.data = random64();
      item.byte_enable = (count == 1 && random_range(0, 3) == 0) ? 8'(random32()) : 8'hFF;
      item.delay = (i == 0 && random_range(0, 3) == 0) ? random_range(0, 5) : 0;
      writes_queued++;
      item.number = writes_queued;
      write_queue.push_back(item);
    end
  endfunction

  function automatic read_item_t random_read();
    read_item_t item;
    word_t word;
    word = random_word();
    item.address = {word, 3'b000};
    item.delay = random_range(0, 3);
    item.after_write = -1;
    return item;
  endfunction

  function automatic void accept_write();
    word_t word;
    word = write_current.address[25:3];
    reference::pipe_write(word, write_current.data, write_current.byte_enable);
    writes_accepted = write_current.number;
    write_accept_cycle[write_current.number] = cycle - 1;
    if (write_current.address[2:0] != 0) misaligned_accepted++;
    write_offered = 0;
    write_next = cycle;
  endfunction

  function automatic void accept_read();
    word_t word;
    word = read_current.address[25:3];
    next_id++;
    expect_ids.push_back(next_id);
    reference::snapshot(next_id, word);
    expect_droppable[next_id] = 0;
    reads_accepted++;
    if (read_current.address[2:0] != 0) misaligned_accepted++;
    read_offered = 0;
    read_next = cycle;
  endfunction

  function automatic void check_response(value_t data);
    int id;
    while (expect_ids.size() != 0) begin
      id = expect_ids.pop_front();
      if (reference::snapshot_holds(id, data)) begin
        responses++;
        reference::forget_snapshot(id);
        expect_droppable.delete(id);
        return;
      end
      if (!expect_droppable[id]) begin
        fail($sformatf("%s, returned %h", reference::snapshot_text(id), data));
        reference::forget_snapshot(id);
        expect_droppable.delete(id);
        return;
      end
      responses_dropped++;
      reference::forget_snapshot(id);
      expect_droppable.delete(id);
    end
    fail($sformatf("pipeline read data %h without a request", data));
  endfunction

  // Settle the transfers of the edge that just passed
  function automatic void finish_edge();
    bit write_taken;
    bit read_taken;
    word_t write_word;
    write_taken = write_offered && write_ready_seen && reset_at_edge;
    read_taken = read_offered && read_ready_seen && reset_at_edge;
    if (measure && write_offered) begin
      measure_offered++;
      if (write_taken) measure_accepted++;
    end
    write_word = write_current.address[25:3];
    if (write_taken && read_taken && read_current.address[25:3] == write_word) same_cycle_hits++;
    if (write_taken) accept_write();
    if (read_taken) accept_read();
    if (response_seen && reset_at_edge) check_response(response_data);
    response_seen = 0;
  endfunction

  function automatic void switch_region();
    if (switch_core_reset) begin
      forget_reads();
    end else begin
      allow_drops();
    end
    if (switch_drop) begin
      void'(reference::drop_pending());
    end
    void'(reference::resolve_range(switch_base, region_words));
    region_base = switch_base;
    switch_request = 0;
    switches++;
    if (generate_traffic) begin
      write_offered = 0;
      read_offered = 0;
      discard_requests();
    end
  endfunction

  function automatic bit read_may_start(read_item_t item);
    if (item.after_write < 0) return cycle >= read_next + item.delay;
    if (item.delay < 0) begin
      return writes_accepted >= item.after_write ||
             (write_offered && write_current.number == item.after_write);
    end
    if (writes_accepted < item.after_write) return 0;
    return cycle >= write_accept_cycle[item.after_write] + 1 + item.delay;
  endfunction

  function automatic void make_offers();
    if (!write_offered) begin
      if (write_queue.size() == 0 && generate_traffic) random_writes();
      if (write_queue.size() != 0 && cycle >= write_next + write_queue[0].delay) begin
        write_current = write_queue.pop_front();
        write_offered = 1;
      end
    end
    if (!read_offered) begin
      if (read_queue.size() == 0 && generate_traffic && random_range(0, 99) < read_percent) begin
        read_queue.push_back(random_read());
      end
      if (read_queue.size() != 0 && read_may_start(read_queue[0])) begin
        read_current = read_queue.pop_front();
        read_offered = 1;
      end
    end
    wr_valid = write_offered;
    if (write_offered) begin
      wr_addr = write_current.address;
      wr_data = write_current.data;
      wr_be = write_current.byte_enable;
    end
    rd_valid = read_offered;
    if (read_offered) rd_addr = read_current.address;
    rdata_ready = rdata_ready_percent >= 100 || random_range(0, 99) < rdata_ready_percent;
  endfunction

  always @(posedge clk) begin
    reset_at_edge = rst_n;
  end

  // Offer in mid-cycle and settle the transfer at the next negative edge
  always @(negedge clk) begin
    cycle++;
    if (enabled) begin
      finish_edge();
      if (switch_request) switch_region();
      make_offers();
      write_ready_seen = wr_ready === 1'b1;
      read_ready_seen = rd_ready === 1'b1;
      response_seen = rdata_valid === 1'b1 && rdata_ready;
      response_data = rdata;
      if (rst_n !== 1'b1 && (wr_ready !== 1'b0 || rd_ready !== 1'b0 || rdata_valid !== 1'b0)) begin
        fail("pipeline port ready or valid high while the core domain is in reset");
      end
    end
  end

endmodule
