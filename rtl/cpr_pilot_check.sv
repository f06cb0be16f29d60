// Pilot check. The pilot symbol is derotated by every test phase with the tiles' own
// arithmetic while the network searches the minimum, and the group's fine index then picks
// one of the decided quadrants at R13. The anchor is that quadrant against the transmitted
// one, and a pilot that lands on the origin is reported as missing instead.
module cpr_pilot_check #(
  parameter int NUM_PHASES = cpr_pkg::NUM_PHASES
) (
  input  logic                                           clk,
  input  logic                                           advance,
  input  logic                                           scan_en,

  // Pilot lane and sideband at R2
  input  logic                                           pilot_valid,
  input  logic [5:0]                                     pilot_lane,
  input  logic [1:0]                                     pilot_quadrant,
  input  logic [7:0]                                     pilot_symbol_i,
  input  logic [7:0]                                     pilot_symbol_q,

  // Phase network, index and group at R12, results at R13
  input  logic [cpr_pkg::TILES*cpr_pkg::INDEX_BITS-1:0]  fine_index,
  output logic [2:0]                                     pilot_group,
  output logic                                           valid_pilot,
  output logic                                           missing_pilot,
  output logic [1:0]                                     anchor,

  // Tiles at R15
  output logic [cpr_pkg::TILES-1:0]                      phase_pilot,
  output logic [cpr_pkg::TILES*3-1:0]                    phase_pilot_lane
);

  localparam int TILES = cpr_pkg::TILES;
  localparam int INDEX_BITS = cpr_pkg::INDEX_BITS;

  // Clock gate
  logic gated_clk;

  cpr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Symbol from R3 to R10
  logic [10:3][7:0] symbol_i;
  logic [10:3][7:0] symbol_q;

  always_ff @(posedge gated_clk) begin
    symbol_i <= {symbol_i[9:3], pilot_symbol_i};
    symbol_q <= {symbol_q[9:3], pilot_symbol_q};
  end

  // Sideband from R3 to R14
  logic [14:3] flag;
  logic [14:3][5:0] lane;
  logic [12:3][1:0] expected_quadrant;

  always_ff @(posedge gated_clk) begin
    flag <= {flag[13:3], pilot_valid};
    lane <= {lane[13:3], pilot_lane};
    expected_quadrant <= {expected_quadrant[11:3], pilot_quadrant};
  end

  assign pilot_group = lane[12][5:3];

  // Derotation by every test phase, internal register at R11
  logic [NUM_PHASES-1:0][1:0] rotated_quadrant;
  logic [NUM_PHASES-1:0] rotated_origin;
  logic [NUM_PHASES-1:0][7:0] unused_rotated_i;
  logic [NUM_PHASES-1:0][7:0] unused_rotated_q;

  for (genvar b = 0; b < NUM_PHASES; b++) begin : g_phase
    cpr_derotator #(
      .NUM_PHASES(NUM_PHASES)
    ) u_derotator (
      .clk         (gated_clk),
      .in_i        (symbol_i[10]),
      .in_q        (symbol_q[10]),
      .index       (INDEX_BITS'(b)),
      .quadrant    (2'd0),
      .out_i       (unused_rotated_i[b]),
      .out_q       (unused_rotated_q[b]),
      .out_quadrant(rotated_quadrant[b]),
      .out_origin  (rotated_origin[b])
    );
  end

  // R12 decisions
  logic [NUM_PHASES-1:0][1:0] phase_quadrant;
  logic [NUM_PHASES-1:0] phase_origin;

  always_ff @(posedge gated_clk) begin
    phase_quadrant <= rotated_quadrant;
    phase_origin <= rotated_origin;
  end

  // Pick by the group's fine index
  logic [TILES-1:0][INDEX_BITS-1:0] group_index;
  logic [INDEX_BITS-1:0] selected_index;
  logic [1:0] selected_quadrant;
  logic selected_origin;

  assign group_index = fine_index;
  assign selected_index = group_index[pilot_group];

  always_comb begin
    selected_quadrant = '0;
    selected_origin = 1'b0;
    for (int b = 0; b < NUM_PHASES; b++) begin
      if (selected_index == INDEX_BITS'(b)) begin
        selected_quadrant = phase_quadrant[b];
        selected_origin = phase_origin[b];
      end
    end
  end

  // R13 anchor
  always_ff @(posedge gated_clk) begin
    valid_pilot <= flag[12] && !selected_origin;
    missing_pilot <= flag[12] && selected_origin;
    anchor <= selected_quadrant - expected_quadrant[12];
  end

  // R15 registers to the tiles
  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < TILES; t++) begin
      phase_pilot[t] <= flag[14] && (lane[14][5:3] == 3'(t));
      phase_pilot_lane[3*t +: 3] <= lane[14][2:0];
    end
  end

endmodule
