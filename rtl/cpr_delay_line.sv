// Delay line. Raw vectors are written into the SRAMs at edge 4 and read back nine
// advances later at edge 13, when their phases are known. Even vectors go to bank 0 and
// odd ones to bank 1, and since the delay is odd one bank writes while the other reads.
// The SRAMs run on the advance clock gate, so a held cycle leaves their read data alone.
module cpr_delay_line (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 advance,
  input  logic                                 scan_en,

  // SRAM write registers at R3
  input  logic [cpr_pkg::LANES*8-1:0]          write_symbol_i,
  input  logic [cpr_pkg::LANES*8-1:0]          write_symbol_q,

  // Tiles at R15, lane l at bits 8l+7:8l
  output logic [cpr_pkg::LANES*8-1:0]          delay_symbol_i,
  output logic [cpr_pkg::LANES*8-1:0]          delay_symbol_q
);

  localparam int COLUMNS = 4;
  localparam int COLUMN_LANES = cpr_pkg::LANES / COLUMNS;
  localparam int DELAY = 9;

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Advance clock gate
  logic gated_clk;

  cpr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Vector counters
  // The read counter starts nine vectors behind, so the first reads after a reset
  // return stale words. Their vectors carry no token and never reach the outputs.
  logic [6:0] write_count;
  logic [6:0] read_count;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      write_count <= '0;
      read_count <= 7'(-DELAY);
    end else begin
      write_count <= write_count + 7'd1;
      read_count <= read_count + 7'd1;
    end
  end

  // Bank control
  logic [1:0] bank_write;
  logic [5:0] bank_address [2];

  assign bank_write[0] = ~write_count[0];
  assign bank_write[1] = write_count[0];
  assign bank_address[0] = write_count[0] ? read_count[6:1] : write_count[6:1];
  assign bank_address[1] = write_count[0] ? write_count[6:1] : read_count[6:1];

  // SRAM words, column c holding lanes 16c to 16c+15 with I in the low half
  logic [255:0] write_data [COLUMNS];
  logic [255:0] read_data [2][COLUMNS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      write_data[c] = {write_symbol_q[8*COLUMN_LANES*c +: 8*COLUMN_LANES],
                       write_symbol_i[8*COLUMN_LANES*c +: 8*COLUMN_LANES]};
    end
  end

  // Bank 0
  cpr_sram_64x256 u_sram_b0_c0 (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .chip_enable (advance),
    .write_enable(bank_write[0]),
    .address     (bank_address[0]),
    .write_data  (write_data[0]),
    .read_data   (read_data[0][0])
  );

  cpr_sram_64x256 u_sram_b0_c1 (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .chip_enable (advance),
    .write_enable(bank_write[0]),
    .address     (bank_address[0]),
    .write_data  (write_data[1]),
    .read_data   (read_data[0][1])
  );

  cpr_sram_64x256 u_sram_b0_c2 (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .chip_enable (advance),
    .write_enable(bank_write[0]),
    .address     (bank_address[0]),
    .write_data  (write_data[2]),
    .read_data   (read_data[0][2])
  );

  cpr_sram_64x256 u_sram_b0_c3 (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .chip_enable (advance),
    .write_enable(bank_write[0]),
    .address     (bank_address[0]),
    .write_data  (write_data[3]),
    .read_data   (read_data[0][3])
  );

  // Bank 1
  cpr_sram_64x256 u_sram_b1_c0 (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .chip_enable (advance),
    .write_enable(bank_write[1]),
    .address     (bank_address[1]),
    .write_data  (write_data[0]),
    .read_data   (read_data[1][0])
  );

  cpr_sram_64x256 u_sram_b1_c1 (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .chip_enable (advance),
    .write_enable(bank_write[1]),
    .address     (bank_address[1]),
    .write_data  (write_data[1]),
    .read_data   (read_data[1][1])
  );

  cpr_sram_64x256 u_sram_b1_c2 (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .chip_enable (advance),
    .write_enable(bank_write[1]),
    .address     (bank_address[1]),
    .write_data  (write_data[2]),
    .read_data   (read_data[1][2])
  );

  cpr_sram_64x256 u_sram_b1_c3 (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .chip_enable (advance),
    .write_enable(bank_write[1]),
    .address     (bank_address[1]),
    .write_data  (write_data[3]),
    .read_data   (read_data[1][3])
  );

  // R14 bank select
  // After an advance the counter's low bit names the bank that was just read.
  logic [cpr_pkg::LANES*8-1:0] selected_i;
  logic [cpr_pkg::LANES*8-1:0] selected_q;

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      selected_i[8*COLUMN_LANES*c +: 8*COLUMN_LANES] <= read_data[write_count[0]][c][127:0];
      selected_q[8*COLUMN_LANES*c +: 8*COLUMN_LANES] <= read_data[write_count[0]][c][255:128];
    end
  end

  // R15
  always_ff @(posedge gated_clk) begin
    delay_symbol_i <= selected_i;
    delay_symbol_q <= selected_q;
  end

endmodule
