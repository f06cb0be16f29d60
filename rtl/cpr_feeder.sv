// Feeder: test symbols to the tiles and the raw vector to the SRAM write registers (R3)

module cpr_feeder (
  input  logic                                 clk,
  input  logic                                 advance,
  input  logic                                 scan_en,

  // Vector at R2
  input  logic [cpr_pkg::LANES*8-1:0]          vector_i,
  input  logic [cpr_pkg::LANES*8-1:0]          vector_q,

  // Tiles, tile t at bits 12t+11:12t
  output logic [cpr_pkg::TILES*12-1:0]         test_i,
  output logic [cpr_pkg::TILES*12-1:0]         test_q,

  // SRAM write registers
  output logic [cpr_pkg::LANES*8-1:0]          write_symbol_i,
  output logic [cpr_pkg::LANES*8-1:0]          write_symbol_q
);

  // Advance clock gate
  logic gated_clk;

  cpr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Upper 6 bits of lanes 8t and 8t+4
  logic [cpr_pkg::TILES*12-1:0] test_i_next;
  logic [cpr_pkg::TILES*12-1:0] test_q_next;

  always_comb begin
    for (int t = 0; t < cpr_pkg::TILES; t++) begin
      test_i_next[12*t +: 6] = vector_i[64*t + 2 +: 6];
      test_i_next[12*t + 6 +: 6] = vector_i[64*t + 34 +: 6];
      test_q_next[12*t +: 6] = vector_q[64*t + 2 +: 6];
      test_q_next[12*t + 6 +: 6] = vector_q[64*t + 34 +: 6];
    end
  end

  // R3
  always_ff @(posedge gated_clk) begin
    test_i <= test_i_next;
    test_q <= test_q_next;
    write_symbol_i <= vector_i;
    write_symbol_q <= vector_q;
  end

endmodule
