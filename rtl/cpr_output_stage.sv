// Output stage. The fec_ registers (R21) load only when a real vector leaves R20, so
// between vectors they hold the last one, and zero after a reset. A token pipeline from
// R3 to R20 tells real vectors from what the stages held before the reset. fec_valid
// runs on the free clock and is high for one cycle per vector delivered.
module cpr_output_stage (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               advance,
  input  logic                               scan_en,

  // Tiles at R20
  input  logic [cpr_pkg::LANES*8-1:0]        tile_symbol_i,
  input  logic [cpr_pkg::LANES*8-1:0]        tile_symbol_q,
  input  logic [cpr_pkg::LANES*2-1:0]        tile_quadrant,

  // Slip estimator at R20
  input  logic [3:0]                         slip_likelihood,
  input  logic                               differential,
  input  logic                               pilot,
  input  logic                               slip,

  // Pins
  output logic                               fec_valid,
  output logic [cpr_pkg::LANES*8-1:0]        fec_symbol_i,
  output logic [cpr_pkg::LANES*8-1:0]        fec_symbol_q,
  output logic [cpr_pkg::LANES*2-1:0]        fec_quadrant,
  output logic [3:0]                         fec_slip_likelihood,
  output logic                               fec_differential,
  output logic                               fec_pilot,
  output logic                               fec_slip
);

  localparam int TOKEN_STAGES = 18;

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

  // Tokens of R3 to R20
  logic [TOKEN_STAGES-1:0] token;
  logic                    leaving;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      token <= '0;
    end else begin
      token <= {token[TOKEN_STAGES-2:0], 1'b1};
    end
  end

  assign leaving = token[TOKEN_STAGES-1];

  // R21 data
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      fec_symbol_i <= '0;
      fec_symbol_q <= '0;
      fec_quadrant <= '0;
      fec_slip_likelihood <= '0;
      fec_differential <= 1'b0;
      fec_pilot <= 1'b0;
      fec_slip <= 1'b0;
    end else if (leaving) begin
      fec_symbol_i <= tile_symbol_i;
      fec_symbol_q <= tile_symbol_q;
      fec_quadrant <= tile_quadrant;
      fec_slip_likelihood <= slip_likelihood;
      fec_differential <= differential;
      fec_pilot <= pilot;
      fec_slip <= slip;
    end
  end

  // R21 valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fec_valid <= 1'b0;
    end else begin
      fec_valid <= advance & leaving;
    end
  end

endmodule
