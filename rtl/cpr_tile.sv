// One lane group: phase search costs for the center, then derotation and decoding.
// The two test symbols are costed at every phase and the sums leave at R7. The phase
// found by the center comes back at R16 with the delayed raw lanes, which are derotated,
// decided and chained to the neighbor tiles before the decoded quadrants leave at R20.
// Every pipeline register sits behind one clock gate, open on feed_advance. None has a
// reset value, so the tile takes no reset.
module cpr_tile #(
  parameter int NUM_PHASES = cpr_pkg::NUM_PHASES
) (
  input  logic                                     clk,
  input  logic                                     feed_advance,
  input  logic [11:0]                              feed_test_i,
  input  logic [11:0]                              feed_test_q,
  output logic [cpr_pkg::COST_BITS*NUM_PHASES-1:0] cost_out,
  input  logic [cpr_pkg::INDEX_BITS-1:0]           phase_index,
  input  logic [1:0]                               phase_quadrant,
  input  logic                                     phase_differential,
  input  logic                                     phase_pilot,
  input  logic [2:0]                               phase_pilot_lane,
  input  logic [63:0]                              delay_symbol_i,
  input  logic [63:0]                              delay_symbol_q,
  input  logic [1:0]                               link_quadrant_in,
  output logic [1:0]                               link_quadrant_out,
  output logic [63:0]                              out_symbol_i,
  output logic [63:0]                              out_symbol_q,
  output logic [15:0]                              out_quadrant,
  input  logic                                     scan_en,
  input  logic [1:0]                               scan_in,
  output logic [1:0]                               scan_out
);

  // Clock gate
  logic gated_clk;

  cpr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (feed_advance),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Scan chains are stitched in the layout flow
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 2'b00;

  // R4 test symbols
  logic [11:0] test_i;
  logic [11:0] test_q;

  always_ff @(posedge gated_clk) begin
    test_i <= feed_test_i;
    test_q <= feed_test_q;
  end

  // R5 and R6 phase search
  logic [NUM_PHASES-1:0][10:0] symbol_cost_0;
  logic [NUM_PHASES-1:0][10:0] symbol_cost_1;

  cpr_bps_cost #(
    .NUM_PHASES(NUM_PHASES)
  ) u_bps_cost_0 (
    .clk   (gated_clk),
    .test_i(test_i[5:0]),
    .test_q(test_q[5:0]),
    .cost  (symbol_cost_0)
  );

  cpr_bps_cost #(
    .NUM_PHASES(NUM_PHASES)
  ) u_bps_cost_1 (
    .clk   (gated_clk),
    .test_i(test_i[11:6]),
    .test_q(test_q[11:6]),
    .cost  (symbol_cost_1)
  );

  // R7 cost sums
  localparam int CostBits = cpr_pkg::COST_BITS;

  for (genvar b = 0; b < NUM_PHASES; b++) begin : g_cost
    logic [11:0] pair_cost;

    assign pair_cost = symbol_cost_0[b] + symbol_cost_1[b];

    always_ff @(posedge gated_clk) begin
      cost_out[CostBits*b +: CostBits] <= (pair_cost[11:CostBits] != '0) ? '1 : pair_cost[CostBits-1:0];
    end
  end

  // R16 phase and delayed lanes
  logic [cpr_pkg::INDEX_BITS-1:0] index_16;
  logic [1:0]                     quadrant_16;
  logic                           differential_16;
  logic                           pilot_16;
  logic [2:0]                     pilot_lane_16;
  logic [7:0][7:0]                raw_i;
  logic [7:0][7:0]                raw_q;

  always_ff @(posedge gated_clk) begin
    index_16 <= phase_index;
    quadrant_16 <= phase_quadrant;
    differential_16 <= phase_differential;
    pilot_16 <= phase_pilot;
    pilot_lane_16 <= phase_pilot_lane;
    raw_i <= delay_symbol_i;
    raw_q <= delay_symbol_q;
  end

  // R17 derotation, decided before R18
  logic [7:0][7:0] derotated_i;
  logic [7:0][7:0] derotated_q;
  logic [7:0][1:0] decided_quadrant;
  logic [7:0]      unused_origin;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    cpr_derotator #(
      .NUM_PHASES(NUM_PHASES)
    ) u_derotator (
      .clk         (gated_clk),
      .in_i        (raw_i[lane]),
      .in_q        (raw_q[lane]),
      .index       (index_16),
      .quadrant    (quadrant_16),
      .out_i       (derotated_i[lane]),
      .out_q       (derotated_q[lane]),
      .out_quadrant(decided_quadrant[lane]),
      .out_origin  (unused_origin[lane])
    );
  end

  logic       differential_17;
  logic       pilot_17;
  logic [2:0] pilot_lane_17;

  always_ff @(posedge gated_clk) begin
    differential_17 <= differential_16;
    pilot_17 <= pilot_16;
    pilot_lane_17 <= pilot_lane_16;
  end

  // R18 derotated lanes and link to the next group
  logic [7:0][7:0] symbol_i_18;
  logic [7:0][7:0] symbol_q_18;
  logic [7:0][1:0] quadrant_18;
  logic            differential_18;
  logic            pilot_18;
  logic [2:0]      pilot_lane_18;

  always_ff @(posedge gated_clk) begin
    symbol_i_18 <= derotated_i;
    symbol_q_18 <= derotated_q;
    quadrant_18 <= decided_quadrant;
    differential_18 <= differential_17;
    pilot_18 <= pilot_17;
    pilot_lane_18 <= pilot_lane_17;
  end

  always_ff @(posedge gated_clk) begin
    if (pilot_17 && (pilot_lane_17 == 3'd7)) begin
      link_quadrant_out <= decided_quadrant[6];
    end else begin
      link_quadrant_out <= decided_quadrant[7];
    end
  end

  // R19 link from the group before
  logic [1:0]      link_quadrant_19;
  logic [7:0][7:0] symbol_i_19;
  logic [7:0][7:0] symbol_q_19;
  logic [7:0][1:0] quadrant_19;
  logic            differential_19;
  logic            pilot_19;
  logic [2:0]      pilot_lane_19;

  always_ff @(posedge gated_clk) begin
    link_quadrant_19 <= link_quadrant_in;
    symbol_i_19 <= symbol_i_18;
    symbol_q_19 <= symbol_q_18;
    quadrant_19 <= quadrant_18;
    differential_19 <= differential_18;
    pilot_19 <= pilot_18;
    pilot_lane_19 <= pilot_lane_18;
  end

  // R20 decoded outputs
  cpr_decider u_decider (
    .clk          (gated_clk),
    .link_quadrant(link_quadrant_19),
    .quadrant     (quadrant_19),
    .differential (differential_19),
    .pilot        (pilot_19),
    .pilot_lane   (pilot_lane_19),
    .decoded      (out_quadrant)
  );

  always_ff @(posedge gated_clk) begin
    out_symbol_i <= symbol_i_19;
    out_symbol_q <= symbol_q_19;
  end

endmodule
