// SDRAM PHY interface

module fbc_phy_if
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic [3:0]  command,
  input  logic [1:0]  command_bank,
  input  logic [12:0] command_address,
  input  logic        command_write,
  input  logic        command_buffer,
  input  logic        command_color,
  input  logic [3:0]  command_skip,
  input  logic [1:0]  cas_latency,

  output logic        beat_buffer,
  output logic [1:0]  beat_index,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_enable,
  input  logic [63:0] clear_color,
  output logic        release_valid,
  output logic        release_buffer,

  output logic        capture_valid,
  output logic [63:0] capture_data,

  output logic        dfi_cke,
  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic [1:0]  dfi_bank,
  output logic [12:0] dfi_address,
  output logic        dfi_wrdata_en,
  output logic [63:0] dfi_wrdata,
  output logic [7:0]  dfi_wrdata_mask,
  output logic        dfi_rddata_en,
  input  logic        dfi_rddata_valid,
  input  logic [63:0] dfi_rddata
);

  localparam int READ_HISTORY = 6;

  // Command register
  logic [3:0] staged_command;
  logic [1:0] staged_bank;
  logic [12:0] staged_address;

  // Write beats
  logic beat_active;
  logic [1:0] beat_next;
  logic beat_held_buffer;
  logic beat_held_color;
  logic [3:0] beat_held_skip;
  logic beat_load;
  logic beat_color;
  logic beat_skip;
  logic staged_data_valid;
  logic [63:0] staged_data;
  logic [7:0] staged_mask;

  // Read enable
  logic [READ_HISTORY-1:0] read_history;
  logic read_window;

  // Stage the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_command <= CMD_NOP;
      staged_bank <= '0;
      staged_address <= '0;
    end else begin
      staged_command <= command_valid ? command : CMD_NOP;
      staged_bank <= command_bank;
      staged_address <= command_address;
    end
  end

  // Step through the beats of a WRITE
  // Beat 0 is fetched together with the command, so it meets the WRITE at the pins.
  assign beat_load = command_valid && command_write;
  assign beat_buffer = beat_load ? command_buffer : beat_held_buffer;
  assign beat_index = beat_load ? 2'd0 : beat_next;
  assign beat_color = beat_load ? command_color : beat_held_color;
  assign beat_skip = beat_load ? command_skip[0] : beat_held_skip[beat_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_active <= 1'b0;
      beat_next <= '0;
      beat_held_buffer <= '0;
      beat_held_color <= 1'b0;
      beat_held_skip <= '0;
    end else if (beat_load) begin
      beat_active <= 1'b1;
      beat_next <= 2'd1;
      beat_held_buffer <= command_buffer;
      beat_held_color <= command_color;
      beat_held_skip <= command_skip;
    end else if (beat_active) begin
      beat_next <= beat_next + 1'b1;
      beat_active <= (beat_next != 2'd3);
    end
  end

  assign release_valid = beat_active && (beat_next == 2'd3) && !beat_held_color;
  assign release_buffer = beat_held_buffer;

  // Select the beat data and its masks
  // A mask bit of 1 keeps the byte in memory.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_data_valid <= 1'b0;
      staged_data <= '0;
      staged_mask <= '0;
    end else if (beat_load || beat_active) begin
      staged_data_valid <= 1'b1;
      staged_data <= beat_color ? clear_color : beat_data;
      staged_mask <= beat_color ? {8{beat_skip}} : ~beat_enable;
    end else begin
      staged_data_valid <= 1'b0;
      staged_data <= '0;
      staged_mask <= '0;
    end
  end

  // Time the read data window from the READ at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[READ_HISTORY-2:0], (staged_command == CMD_READ)};
    end
  end

  always_comb begin
    read_window = 1'b0;
    for (int j = 0; j < READ_HISTORY; j++) begin
      if ((3'(j) + 3'd1 >= {1'b0, cas_latency}) && (3'(j) + 3'd1 <= {1'b0, cas_latency} + 3'd3)) begin
        read_window = read_window || read_history[j];
      end
    end
  end

  // Drive the pins from registers
  // Reset holds clock enable low with the device deselected.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_cke <= 1'b0;
      dfi_cs_n <= 1'b1;
      dfi_ras_n <= 1'b1;
      dfi_cas_n <= 1'b1;
      dfi_we_n <= 1'b1;
      dfi_bank <= '0;
      dfi_address <= '0;
      dfi_wrdata_en <= 1'b0;
      dfi_wrdata <= '0;
      dfi_wrdata_mask <= '0;
      dfi_rddata_en <= 1'b0;
    end else begin
      dfi_cke <= 1'b1;
      {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= staged_command;
      dfi_bank <= staged_bank;
      dfi_address <= staged_address;
      dfi_wrdata_en <= staged_data_valid;
      dfi_wrdata <= staged_data;
      dfi_wrdata_mask <= staged_mask;
      dfi_rddata_en <= read_window;
    end
  end

  // Capture read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dfi_rddata_valid) begin
      capture_data <= dfi_rddata;
    end
  end

endmodule
