// Slip estimator. At every valid pilot we leak the likelihood, add the slip weight for a
// detected slip and the ambiguous steps gathered since the last pilot, and compare it with
// the threshold to set the decoding mode until the next valid pilot. A missing pilot adds one
// more ambiguous step to the gathered count. The three slip counters are kept here, and the
// FEC sideband is carried along to R20.
module cpr_slip_estimator (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic                       scan_en,

  // Thresholds, core copy
  input  logic [3:0]                 threshold,
  input  logic [3:0]                 slip_weight,
  input  logic [1:0]                 leak,

  // Vector at R13, slip unregistered
  input  logic                       valid_pilot,
  input  logic                       missing_pilot,
  input  logic [3:0]                 ambiguous_steps,
  input  logic                       slip,

  // Counters
  output logic [15:0]                slip_count,
  output logic [15:0]                missing_pilot_count,
  output logic [15:0]                ambiguous_count,

  // Tiles at R15
  output logic [cpr_pkg::TILES-1:0]  phase_differential,

  // Output stage at R20
  output logic [3:0]                 fec_slip_likelihood,
  output logic                       fec_differential,
  output logic                       fec_pilot,
  output logic                       fec_slip
);

  localparam int TILES = cpr_pkg::TILES;

  // Reset leaf and clock gate
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic gated_clk;

  cpr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance || !local_rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Real vector tokens from R3 to R13
  logic [13:3] real_token;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      real_token <= '0;
    end else begin
      real_token <= {real_token[12:3], 1'b1};
    end
  end

  // Likelihood update
  // Both outcomes of the slip are worked out ahead, because the slip comes late from the
  // carry loop in the network.
  logic [3:0] likelihood;
  logic [3:0] ambiguity;
  logic differential;

  logic [4:0] ambiguity_sum;
  logic [3:0] ambiguity_next;
  logic [4:0] ambiguity_held_sum;
  logic [3:0] ambiguity_held;
  logic [3:0] leaked;
  logic [4:0] steady_sum;
  logic [5:0] slip_sum;
  logic [3:0] steady_likelihood;
  logic [3:0] slip_likelihood;
  logic [3:0] likelihood_next;
  logic differential_next;

  assign ambiguity_sum = 5'(ambiguity) + 5'(ambiguous_steps);
  assign ambiguity_next = ambiguity_sum[4] ? 4'd15 : ambiguity_sum[3:0];
  assign ambiguity_held_sum = 5'(ambiguity_next) + 5'(missing_pilot);
  assign ambiguity_held = ambiguity_held_sum[4] ? 4'd15 : ambiguity_held_sum[3:0];
  assign leaked = (likelihood > 4'(leak)) ? likelihood - 4'(leak) : 4'd0;
  assign steady_sum = 5'(leaked) + 5'(ambiguity_next);
  assign slip_sum = 6'(steady_sum) + 6'(slip_weight);
  assign steady_likelihood = steady_sum[4] ? 4'd15 : steady_sum[3:0];
  assign slip_likelihood = (slip_sum[5:4] != 2'd0) ? 4'd15 : slip_sum[3:0];
  assign likelihood_next = slip ? slip_likelihood : steady_likelihood;
  assign differential_next = slip ? (slip_likelihood >= threshold) : (steady_likelihood >= threshold);

  // R14 state
  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      likelihood <= '0;
      ambiguity <= '0;
      differential <= 1'b0;
    end else if (real_token[13]) begin
      if (valid_pilot) begin
        likelihood <= likelihood_next;
        ambiguity <= '0;
        differential <= differential_next;
      end else begin
        ambiguity <= ambiguity_held;
      end
    end
  end

  // Saturating counters
  logic [16:0] slip_count_sum;
  logic [16:0] missing_pilot_count_sum;
  logic [16:0] ambiguous_count_sum;

  assign slip_count_sum = 17'(slip_count) + 17'(slip);
  assign missing_pilot_count_sum = 17'(missing_pilot_count) + 17'(missing_pilot);
  assign ambiguous_count_sum = 17'(ambiguous_count) + 17'(ambiguous_steps);

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      slip_count <= '0;
      missing_pilot_count <= '0;
      ambiguous_count <= '0;
    end else if (real_token[13]) begin
      slip_count <= slip_count_sum[16] ? 16'hffff : slip_count_sum[15:0];
      missing_pilot_count <= missing_pilot_count_sum[16] ? 16'hffff : missing_pilot_count_sum[15:0];
      ambiguous_count <= ambiguous_count_sum[16] ? 16'hffff : ambiguous_count_sum[15:0];
    end
  end

  // R14 sideband
  logic pilot_seen;
  logic slip_seen;

  always_ff @(posedge gated_clk) begin
    pilot_seen <= valid_pilot;
    slip_seen <= slip;
  end

  // R15 mode to the tiles
  always_ff @(posedge gated_clk) begin
    phase_differential <= {TILES{differential}};
  end

  // Sideband from R15 to R20
  logic [20:15][3:0] likelihood_delayed;
  logic [20:15] differential_delayed;
  logic [20:15] pilot_delayed;
  logic [20:15] slip_delayed;

  always_ff @(posedge gated_clk) begin
    likelihood_delayed <= {likelihood_delayed[19:15], likelihood};
    differential_delayed <= {differential_delayed[19:15], differential};
    pilot_delayed <= {pilot_delayed[19:15], pilot_seen};
    slip_delayed <= {slip_delayed[19:15], slip_seen};
  end

  assign fec_slip_likelihood = likelihood_delayed[20];
  assign fec_differential = differential_delayed[20];
  assign fec_pilot = pilot_delayed[20];
  assign fec_slip = slip_delayed[20];

endmodule
