// Sequencer microcode store

module fbc_microcode (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [15:0] write_data,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [15:0] read_data,

  input  logic [3:0]  group,
  output logic [63:0] group_words,
  output logic        group_taken
);

  localparam int WORDS = 64;

  // Microword layout
  //   [3:0]   command as {cs_n, ras_n, cas_n, we_n}; NOP and deselect are steps without a command
  //   [5:4]   address source: 0 none, 1 row, 2 column, 3 mode register
  //   [6]     A10, precharge of all banks
  //   [7]     wait until the line buffer holds merged data
  //   [8]     read data goes to the merge, not to the return FIFO
  //   [9]     last step of the cycle
  //   [11:10] next step
  //   [15:12] repeat count, the step issues this many times plus one
  // Word address is {cycle type, variation, step}. Cycle types are read,
  // write, masked write and system. Variations are row hit, row closed and
  // row conflict, or for the system type refresh and initialization.
  function automatic logic [15:0] program_word(int index);
    case (index)
      // Read
      0: program_word = 16'h0225;
      4: program_word = 16'h0013;
      8: program_word = 16'h0002;
      // Write
      16: program_word = 16'h0224;
      20: program_word = 16'h0013;
      24: program_word = 16'h0002;
      // Masked write
      32: program_word = 16'h0525;
      33: program_word = 16'h02A4;
      36: program_word = 16'h0013;
      37: program_word = 16'h0413;
      40: program_word = 16'h0002;
      41: program_word = 16'h0402;
      // Refresh
      48: program_word = 16'h0442;
      49: program_word = 16'h0201;
      // Initialization
      52: program_word = 16'h0442;
      53: program_word = 16'h7801;
      54: program_word = 16'h0230;
      default: program_word = 16'h0007;
    endcase
  endfunction

  // Words on gated clocks of their own
  /* verilator lint_off MULTIDRIVEN */
  logic [15:0] words [WORDS];
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0] fetch_group;

  // Load the program on reset, then take ring writes
  // Each word has a clock gate of its own, which opens for a write to that word and during reset. A reset
  // held low from power-up gives a simulator no edge, so the open gate loads the program at a clock edge, as
  // the free clock did. Unlike the other gated banks, the words also keep their hold, because shift opens
  // every gate and the sequencer still runs the program while scan_clk clocks the RTL.
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic write_here;
    logic word_clk;

    assign write_here = write_enable && (write_address == 6'(i));

    fbc_clock_gate u_gate (
      .clk(clk),
      .enable(write_here || !rst_n),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        words[i] <= program_word(i);
      end else if (write_here) begin
        words[i] <= write_data;
      end
    end
  end

  // Fetch the four variations of one step
  // A ring read borrows this port, which saves a second 64-word read tree.
  assign fetch_group = read_enable ? {read_address[5:4], read_address[1:0]} : group;
  assign group_taken = read_enable;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      group_words[16*v +: 16] = words[{fetch_group[3:2], v[1:0], fetch_group[1:0]}];
    end
  end

  assign read_data = group_words[16*read_address[3:2] +: 16];

endmodule
