// Input stage. Every input pin is registered at R1 and the vector moves to R2 on the
// free-running clock. At R2 the valid bit is copied once for each tile and each gated
// unit of the top, and that copy is the unit's advance signal. The pilot lane is picked
// out of the vector here so that the pilot check starts with one symbol.
module cpr_input_stage (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       core_running,

  // Pins
  input  logic                                       eq_valid,
  input  logic [cpr_pkg::LANES*8-1:0]                eq_symbol_i,
  input  logic [cpr_pkg::LANES*8-1:0]                eq_symbol_q,
  input  logic                                       fs_pilot_valid,
  input  logic [5:0]                                 fs_pilot_lane,
  input  logic [1:0]                                 fs_pilot_quadrant,

  // Advance copies at R2
  output logic [cpr_pkg::TILES-1:0]                  tile_advance,
  output logic                                       feeder_advance,
  output logic                                       delay_advance,
  output logic                                       pilot_advance,
  output logic                                       network_advance,
  output logic                                       estimator_advance,
  output logic                                       output_advance,

  // Vector at R2
  output logic [cpr_pkg::LANES*8-1:0]                vector_i,
  output logic [cpr_pkg::LANES*8-1:0]                vector_q,

  // Pilot lane and sideband at R2
  output logic                                       pilot_valid,
  output logic [5:0]                                 pilot_lane,
  output logic [1:0]                                 pilot_quadrant,
  output logic [7:0]                                 pilot_symbol_i,
  output logic [7:0]                                 pilot_symbol_q
);

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // R1 valid
  logic input_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= eq_valid & core_running;
    end
  end

  // R1 data and sideband
  logic [cpr_pkg::LANES*8-1:0] input_i;
  logic [cpr_pkg::LANES*8-1:0] input_q;
  logic                        input_pilot_valid;
  logic [5:0]                  input_pilot_lane;
  logic [1:0]                  input_pilot_quadrant;

  always_ff @(posedge clk) begin
    input_i <= eq_symbol_i;
    input_q <= eq_symbol_q;
    input_pilot_valid <= fs_pilot_valid;
    input_pilot_lane <= fs_pilot_lane;
    input_pilot_quadrant <= fs_pilot_quadrant;
  end

  // R2 advance copies
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_advance <= '0;
      feeder_advance <= 1'b0;
      delay_advance <= 1'b0;
      pilot_advance <= 1'b0;
      network_advance <= 1'b0;
      estimator_advance <= 1'b0;
      output_advance <= 1'b0;
    end else begin
      tile_advance <= {cpr_pkg::TILES{input_valid}};
      feeder_advance <= input_valid;
      delay_advance <= input_valid;
      pilot_advance <= input_valid;
      network_advance <= input_valid;
      estimator_advance <= input_valid;
      output_advance <= input_valid;
    end
  end

  // Pilot lane select
  logic [7:0] selected_i;
  logic [7:0] selected_q;

  assign selected_i = input_i[8*input_pilot_lane +: 8];
  assign selected_q = input_q[8*input_pilot_lane +: 8];

  // R2 data and sideband
  always_ff @(posedge clk) begin
    vector_i <= input_i;
    vector_q <= input_q;
    pilot_valid <= input_pilot_valid;
    pilot_lane <= input_pilot_lane;
    pilot_quadrant <= input_pilot_quadrant;
    pilot_symbol_i <= selected_i;
    pilot_symbol_q <= selected_q;
  end

endmodule
