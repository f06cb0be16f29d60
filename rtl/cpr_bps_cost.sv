// Blind phase search cost of one test symbol at every test phase.
// We rotate the 6-bit symbol back by each phase with constant coefficients, so every
// product becomes a small shift-add network, round to the nearest integer and register
// the rotated pair (R5). The
// distance of each coordinate to its nearest 16QAM level is then squared and summed
// into the per-phase cost (R6).
module cpr_bps_cost #(
  parameter int NUM_PHASES = cpr_pkg::NUM_PHASES
) (
  input  logic                        clk,
  input  logic signed [5:0]           test_i,
  input  logic signed [5:0]           test_q,
  output logic [NUM_PHASES-1:0][10:0] cost
);

  for (genvar b = 0; b < NUM_PHASES; b++) begin : g_phase
    localparam logic signed [7:0] Cosine = $signed({1'b0, cpr_phase_table_pkg::search_cos(NUM_PHASES, b)});
    localparam logic signed [7:0] Sine = $signed({1'b0, cpr_phase_table_pkg::search_sin(NUM_PHASES, b)});

    // Rotation
    logic signed [12:0] sum_i;
    logic signed [12:0] sum_q;

    assign sum_i = 13'(test_i * Cosine + test_q * Sine + 13'sd32);
    assign sum_q = 13'(test_q * Cosine - test_i * Sine + 13'sd32);

    logic signed [6:0] rotated_i;
    logic signed [6:0] rotated_q;

    always_ff @(posedge clk) begin
      rotated_i <= 7'(sum_i >>> 6);
      rotated_q <= 7'(sum_q >>> 6);
    end

    // Distance to the nearest level
    logic signed [6:0] error_i;
    logic signed [6:0] error_q;

    assign error_i = level_error(rotated_i);
    assign error_q = level_error(rotated_q);

    // Squared distance
    logic [10:0] square_i;
    logic [10:0] square_q;

    assign square_i = 11'(error_i * error_i);
    assign square_q = 11'(error_q * error_q);

    // A symbol cost is at most 1105 at every phase count from 12 to 20, so 11 bits hold it.
    always_ff @(posedge clk) begin
      cost[b] <= square_i + square_q;
    end
  end

  // Error against the nearest level
  // Between -8 and 7 the nearest level is -4 or 4, and the error is just the low three bits
  // less 4.
  function automatic logic signed [6:0] level_error(input logic signed [6:0] value);
    if (value >= 7'sd8) begin
      return value - 7'sd12;
    end
    if (value < -7'sd8) begin
      return value + 7'sd12;
    end
    return 7'($signed({!value[2], value[1:0]}));
  endfunction

endmodule
