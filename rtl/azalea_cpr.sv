// Azalea-CPR top level with its eight tiles

module azalea_cpr (
  input  logic         clk,
  input  logic         rst_n,

  // Equalizer
  input  logic         eq_valid,
  input  logic [511:0] eq_symbol_i,
  input  logic [511:0] eq_symbol_q,

  // Frame synchronizer
  input  logic         fs_pilot_valid,
  input  logic [5:0]   fs_pilot_lane,
  input  logic [1:0]   fs_pilot_quadrant,

  // FEC
  output logic         fec_valid,
  output logic [511:0] fec_symbol_i,
  output logic [511:0] fec_symbol_q,
  output logic [127:0] fec_quadrant,
  output logic [3:0]   fec_slip_likelihood,
  output logic         fec_differential,
  output logic         fec_pilot,
  output logic         fec_slip,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int TILES = cpr_pkg::TILES;
  localparam int COST_WIDTH = cpr_pkg::NUM_PHASES * cpr_pkg::COST_BITS;
  localparam int TILE_BITS = cpr_pkg::TILE_LANES * 8;
  localparam int TILE_QUADRANT_BITS = cpr_pkg::TILE_LANES * 2;

  // Resets
  logic core_rst_n;
  logic core_running;
  logic core_apb_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;
  logic apb_core_running;

  cpr_reset_control u_reset_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .core_rst_n      (core_rst_n),
    .core_running    (core_running),
    .core_apb_rst_n  (core_apb_rst_n),
    .apb_rst_n       (apb_rst_n),
    .apb_core_rst_n  (apb_core_rst_n),
    .apb_core_running(apb_core_running)
  );

  // APB registers
  logic [15:0] slip_count;
  logic [15:0] missing_pilot_count;
  logic [15:0] ambiguous_count;
  logic [3:0]  threshold;
  logic [3:0]  slip_weight;
  logic [3:0]  ambiguity_band;
  logic [1:0]  leak;

  cpr_apb_regs u_apb_regs (
    .apb_pclk           (apb_pclk),
    .apb_rst_n          (apb_rst_n),
    .apb_core_rst_n     (apb_core_rst_n),
    .apb_core_running   (apb_core_running),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_pprot          (apb_pprot),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .core_apb_rst_n     (core_apb_rst_n),
    .slip_count         (slip_count),
    .missing_pilot_count(missing_pilot_count),
    .ambiguous_count    (ambiguous_count),
    .threshold          (threshold),
    .slip_weight        (slip_weight),
    .ambiguity_band     (ambiguity_band),
    .leak               (leak)
  );

  // Input stage, R1 and R2
  logic [TILES-1:0] tile_advance;
  logic             feeder_advance;
  logic             delay_advance;
  logic             pilot_advance;
  logic             network_advance;
  logic             estimator_advance;
  logic             output_advance;
  logic [511:0]     vector_i;
  logic [511:0]     vector_q;
  logic             pilot_valid;
  logic [5:0]       pilot_lane;
  logic [1:0]       pilot_quadrant;
  logic [7:0]       pilot_symbol_i;
  logic [7:0]       pilot_symbol_q;

  cpr_input_stage u_input_stage (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_running      (core_running),
    .eq_valid          (eq_valid),
    .eq_symbol_i       (eq_symbol_i),
    .eq_symbol_q       (eq_symbol_q),
    .fs_pilot_valid    (fs_pilot_valid),
    .fs_pilot_lane     (fs_pilot_lane),
    .fs_pilot_quadrant (fs_pilot_quadrant),
    .tile_advance      (tile_advance),
    .feeder_advance    (feeder_advance),
    .delay_advance     (delay_advance),
    .pilot_advance     (pilot_advance),
    .network_advance   (network_advance),
    .estimator_advance (estimator_advance),
    .output_advance    (output_advance),
    .vector_i          (vector_i),
    .vector_q          (vector_q),
    .pilot_valid       (pilot_valid),
    .pilot_lane        (pilot_lane),
    .pilot_quadrant    (pilot_quadrant),
    .pilot_symbol_i    (pilot_symbol_i),
    .pilot_symbol_q    (pilot_symbol_q)
  );

  // Feeder, R3
  logic [TILES*12-1:0] test_i;
  logic [TILES*12-1:0] test_q;
  logic [511:0]        write_symbol_i;
  logic [511:0]        write_symbol_q;

  cpr_feeder u_feeder (
    .clk           (clk),
    .advance       (feeder_advance),
    .scan_en       (scan_en),
    .vector_i      (vector_i),
    .vector_q      (vector_q),
    .test_i        (test_i),
    .test_q        (test_q),
    .write_symbol_i(write_symbol_i),
    .write_symbol_q(write_symbol_q)
  );

  // Delay line, SRAMs and R14 to R15
  logic [511:0] delay_symbol_i;
  logic [511:0] delay_symbol_q;

  cpr_delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .advance       (delay_advance),
    .scan_en       (scan_en),
    .write_symbol_i(write_symbol_i),
    .write_symbol_q(write_symbol_q),
    .delay_symbol_i(delay_symbol_i),
    .delay_symbol_q(delay_symbol_q)
  );

  // Phase network
  logic [TILES*COST_WIDTH-1:0] tile_cost;
  logic [TILES*5-1:0]          fine_index;
  logic [2:0]                  pilot_group;
  logic                        valid_pilot;
  logic                        missing_pilot;
  logic [1:0]                  anchor;
  logic [3:0]                  ambiguous_steps;
  logic                        slip;
  logic [TILES*5-1:0]          phase_index;
  logic [TILES*2-1:0]          phase_quadrant;
  logic [1:0]                  link_quadrant [TILES];
  logic [1:0]                  link_quadrant_first;

  cpr_phase_network u_phase_network (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .advance            (network_advance),
    .scan_en            (scan_en),
    .tile_cost          (tile_cost),
    .ambiguity_band     (ambiguity_band),
    .fine_index         (fine_index),
    .pilot_group        (pilot_group),
    .valid_pilot        (valid_pilot),
    .anchor             (anchor),
    .ambiguous_steps    (ambiguous_steps),
    .slip               (slip),
    .phase_index        (phase_index),
    .phase_quadrant     (phase_quadrant),
    .link_quadrant_last (link_quadrant[TILES-1]),
    .link_quadrant_first(link_quadrant_first)
  );

  // Pilot check
  logic [TILES-1:0]   phase_pilot;
  logic [TILES*3-1:0] phase_pilot_lane;

  cpr_pilot_check u_pilot_check (
    .clk             (clk),
    .advance         (pilot_advance),
    .scan_en         (scan_en),
    .pilot_valid     (pilot_valid),
    .pilot_lane      (pilot_lane),
    .pilot_quadrant  (pilot_quadrant),
    .pilot_symbol_i  (pilot_symbol_i),
    .pilot_symbol_q  (pilot_symbol_q),
    .fine_index      (fine_index),
    .pilot_group     (pilot_group),
    .valid_pilot     (valid_pilot),
    .missing_pilot   (missing_pilot),
    .anchor          (anchor),
    .phase_pilot     (phase_pilot),
    .phase_pilot_lane(phase_pilot_lane)
  );

  // Slip estimator
  logic [TILES-1:0] phase_differential;
  logic [3:0]       vector_slip_likelihood;
  logic             vector_differential;
  logic             vector_pilot;
  logic             vector_slip;

  cpr_slip_estimator u_slip_estimator (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .advance            (estimator_advance),
    .scan_en            (scan_en),
    .threshold          (threshold),
    .slip_weight        (slip_weight),
    .leak               (leak),
    .valid_pilot        (valid_pilot),
    .missing_pilot      (missing_pilot),
    .ambiguous_steps    (ambiguous_steps),
    .slip               (slip),
    .slip_count         (slip_count),
    .missing_pilot_count(missing_pilot_count),
    .ambiguous_count    (ambiguous_count),
    .phase_differential (phase_differential),
    .fec_slip_likelihood(vector_slip_likelihood),
    .fec_differential   (vector_differential),
    .fec_pilot          (vector_pilot),
    .fec_slip           (vector_slip)
  );

  // Tiles
  // Tile t passes the quadrant of its last data lane to tile t+1. Tile 0 takes the
  // reference that the network keeps for the previous vector.
  logic [511:0] tile_symbol_i;
  logic [511:0] tile_symbol_q;
  logic [127:0] tile_quadrant;

  cpr_tile u_tile_0 (
    .clk               (clk),
    .feed_advance      (tile_advance[0]),
    .feed_test_i       (test_i[12*0 +: 12]),
    .feed_test_q       (test_q[12*0 +: 12]),
    .cost_out          (tile_cost[COST_WIDTH*0 +: COST_WIDTH]),
    .phase_index       (phase_index[5*0 +: 5]),
    .phase_quadrant    (phase_quadrant[2*0 +: 2]),
    .phase_differential(phase_differential[0]),
    .phase_pilot       (phase_pilot[0]),
    .phase_pilot_lane  (phase_pilot_lane[3*0 +: 3]),
    .delay_symbol_i    (delay_symbol_i[TILE_BITS*0 +: TILE_BITS]),
    .delay_symbol_q    (delay_symbol_q[TILE_BITS*0 +: TILE_BITS]),
    .link_quadrant_in  (link_quadrant_first),
    .link_quadrant_out (link_quadrant[0]),
    .out_symbol_i      (tile_symbol_i[TILE_BITS*0 +: TILE_BITS]),
    .out_symbol_q      (tile_symbol_q[TILE_BITS*0 +: TILE_BITS]),
    .out_quadrant      (tile_quadrant[TILE_QUADRANT_BITS*0 +: TILE_QUADRANT_BITS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*0 +: 2]),
    .scan_out          (scan_out[2*0 +: 2])
  );

  cpr_tile u_tile_1 (
    .clk               (clk),
    .feed_advance      (tile_advance[1]),
    .feed_test_i       (test_i[12*1 +: 12]),
    .feed_test_q       (test_q[12*1 +: 12]),
    .cost_out          (tile_cost[COST_WIDTH*1 +: COST_WIDTH]),
    .phase_index       (phase_index[5*1 +: 5]),
    .phase_quadrant    (phase_quadrant[2*1 +: 2]),
    .phase_differential(phase_differential[1]),
    .phase_pilot       (phase_pilot[1]),
    .phase_pilot_lane  (phase_pilot_lane[3*1 +: 3]),
    .delay_symbol_i    (delay_symbol_i[TILE_BITS*1 +: TILE_BITS]),
    .delay_symbol_q    (delay_symbol_q[TILE_BITS*1 +: TILE_BITS]),
    .link_quadrant_in  (link_quadrant[0]),
    .link_quadrant_out (link_quadrant[1]),
    .out_symbol_i      (tile_symbol_i[TILE_BITS*1 +: TILE_BITS]),
    .out_symbol_q      (tile_symbol_q[TILE_BITS*1 +: TILE_BITS]),
    .out_quadrant      (tile_quadrant[TILE_QUADRANT_BITS*1 +: TILE_QUADRANT_BITS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*1 +: 2]),
    .scan_out          (scan_out[2*1 +: 2])
  );

  cpr_tile u_tile_2 (
    .clk               (clk),
    .feed_advance      (tile_advance[2]),
    .feed_test_i       (test_i[12*2 +: 12]),
    .feed_test_q       (test_q[12*2 +: 12]),
    .cost_out          (tile_cost[COST_WIDTH*2 +: COST_WIDTH]),
    .phase_index       (phase_index[5*2 +: 5]),
    .phase_quadrant    (phase_quadrant[2*2 +: 2]),
    .phase_differential(phase_differential[2]),
    .phase_pilot       (phase_pilot[2]),
    .phase_pilot_lane  (phase_pilot_lane[3*2 +: 3]),
    .delay_symbol_i    (delay_symbol_i[TILE_BITS*2 +: TILE_BITS]),
    .delay_symbol_q    (delay_symbol_q[TILE_BITS*2 +: TILE_BITS]),
    .link_quadrant_in  (link_quadrant[1]),
    .link_quadrant_out (link_quadrant[2]),
    .out_symbol_i      (tile_symbol_i[TILE_BITS*2 +: TILE_BITS]),
    .out_symbol_q      (tile_symbol_q[TILE_BITS*2 +: TILE_BITS]),
    .out_quadrant      (tile_quadrant[TILE_QUADRANT_BITS*2 +: TILE_QUADRANT_BITS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*2 +: 2]),
    .scan_out          (scan_out[2*2 +: 2])
  );

  cpr_tile u_tile_3 (
    .clk               (clk),
    .feed_advance      (tile_advance[3]),
    .feed_test_i       (test_i[12*3 +: 12]),
    .feed_test_q       (test_q[12*3 +: 12]),
    .cost_out          (tile_cost[COST_WIDTH*3 +: COST_WIDTH]),
    .phase_index       (phase_index[5*3 +: 5]),
    .phase_quadrant    (phase_quadrant[2*3 +: 2]),
    .phase_differential(phase_differential[3]),
    .phase_pilot       (phase_pilot[3]),
    .phase_pilot_lane  (phase_pilot_lane[3*3 +: 3]),
    .delay_symbol_i    (delay_symbol_i[TILE_BITS*3 +: TILE_BITS]),
    .delay_symbol_q    (delay_symbol_q[TILE_BITS*3 +: TILE_BITS]),
    .link_quadrant_in  (link_quadrant[2]),
    .link_quadrant_out (link_quadrant[3]),
    .out_symbol_i      (tile_symbol_i[TILE_BITS*3 +: TILE_BITS]),
    .out_symbol_q      (tile_symbol_q[TILE_BITS*3 +: TILE_BITS]),
    .out_quadrant      (tile_quadrant[TILE_QUADRANT_BITS*3 +: TILE_QUADRANT_BITS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*3 +: 2]),
    .scan_out          (scan_out[2*3 +: 2])
  );

  cpr_tile u_tile_4 (
    .clk               (clk),
    .feed_advance      (tile_advance[4]),
    .feed_test_i       (test_i[12*4 +: 12]),
    .feed_test_q       (test_q[12*4 +: 12]),
    .cost_out          (tile_cost[COST_WIDTH*4 +: COST_WIDTH]),
    .phase_index       (phase_index[5*4 +: 5]),
    .phase_quadrant    (phase_quadrant[2*4 +: 2]),
    .phase_differential(phase_differential[4]),
    .phase_pilot       (phase_pilot[4]),
    .phase_pilot_lane  (phase_pilot_lane[3*4 +: 3]),
    .delay_symbol_i    (delay_symbol_i[TILE_BITS*4 +: TILE_BITS]),
    .delay_symbol_q    (delay_symbol_q[TILE_BITS*4 +: TILE_BITS]),
    .link_quadrant_in  (link_quadrant[3]),
    .link_quadrant_out (link_quadrant[4]),
    .out_symbol_i      (tile_symbol_i[TILE_BITS*4 +: TILE_BITS]),
    .out_symbol_q      (tile_symbol_q[TILE_BITS*4 +: TILE_BITS]),
    .out_quadrant      (tile_quadrant[TILE_QUADRANT_BITS*4 +: TILE_QUADRANT_BITS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*4 +: 2]),
    .scan_out          (scan_out[2*4 +: 2])
  );

  cpr_tile u_tile_5 (
    .clk               (clk),
    .feed_advance      (tile_advance[5]),
    .feed_test_i       (test_i[12*5 +: 12]),
    .feed_test_q       (test_q[12*5 +: 12]),
    .cost_out          (tile_cost[COST_WIDTH*5 +: COST_WIDTH]),
    .phase_index       (phase_index[5*5 +: 5]),
    .phase_quadrant    (phase_quadrant[2*5 +: 2]),
    .phase_differential(phase_differential[5]),
    .phase_pilot       (phase_pilot[5]),
    .phase_pilot_lane  (phase_pilot_lane[3*5 +: 3]),
    .delay_symbol_i    (delay_symbol_i[TILE_BITS*5 +: TILE_BITS]),
    .delay_symbol_q    (delay_symbol_q[TILE_BITS*5 +: TILE_BITS]),
    .link_quadrant_in  (link_quadrant[4]),
    .link_quadrant_out (link_quadrant[5]),
    .out_symbol_i      (tile_symbol_i[TILE_BITS*5 +: TILE_BITS]),
    .out_symbol_q      (tile_symbol_q[TILE_BITS*5 +: TILE_BITS]),
    .out_quadrant      (tile_quadrant[TILE_QUADRANT_BITS*5 +: TILE_QUADRANT_BITS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*5 +: 2]),
    .scan_out          (scan_out[2*5 +: 2])
  );

  cpr_tile u_tile_6 (
    .clk               (clk),
    .feed_advance      (tile_advance[6]),
    .feed_test_i       (test_i[12*6 +: 12]),
    .feed_test_q       (test_q[12*6 +: 12]),
    .cost_out          (tile_cost[COST_WIDTH*6 +: COST_WIDTH]),
    .phase_index       (phase_index[5*6 +: 5]),
    .phase_quadrant    (phase_quadrant[2*6 +: 2]),
    .phase_differential(phase_differential[6]),
    .phase_pilot       (phase_pilot[6]),
    .phase_pilot_lane  (phase_pilot_lane[3*6 +: 3]),
    .delay_symbol_i    (delay_symbol_i[TILE_BITS*6 +: TILE_BITS]),
    .delay_symbol_q    (delay_symbol_q[TILE_BITS*6 +: TILE_BITS]),
    .link_quadrant_in  (link_quadrant[5]),
    .link_quadrant_out (link_quadrant[6]),
    .out_symbol_i      (tile_symbol_i[TILE_BITS*6 +: TILE_BITS]),
    .out_symbol_q      (tile_symbol_q[TILE_BITS*6 +: TILE_BITS]),
    .out_quadrant      (tile_quadrant[TILE_QUADRANT_BITS*6 +: TILE_QUADRANT_BITS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*6 +: 2]),
    .scan_out          (scan_out[2*6 +: 2])
  );

  cpr_tile u_tile_7 (
    .clk               (clk),
    .feed_advance      (tile_advance[7]),
    .feed_test_i       (test_i[12*7 +: 12]),
    .feed_test_q       (test_q[12*7 +: 12]),
    .cost_out          (tile_cost[COST_WIDTH*7 +: COST_WIDTH]),
    .phase_index       (phase_index[5*7 +: 5]),
    .phase_quadrant    (phase_quadrant[2*7 +: 2]),
    .phase_differential(phase_differential[7]),
    .phase_pilot       (phase_pilot[7]),
    .phase_pilot_lane  (phase_pilot_lane[3*7 +: 3]),
    .delay_symbol_i    (delay_symbol_i[TILE_BITS*7 +: TILE_BITS]),
    .delay_symbol_q    (delay_symbol_q[TILE_BITS*7 +: TILE_BITS]),
    .link_quadrant_in  (link_quadrant[6]),
    .link_quadrant_out (link_quadrant[7]),
    .out_symbol_i      (tile_symbol_i[TILE_BITS*7 +: TILE_BITS]),
    .out_symbol_q      (tile_symbol_q[TILE_BITS*7 +: TILE_BITS]),
    .out_quadrant      (tile_quadrant[TILE_QUADRANT_BITS*7 +: TILE_QUADRANT_BITS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*7 +: 2]),
    .scan_out          (scan_out[2*7 +: 2])
  );

  // Output stage, R21
  cpr_output_stage u_output_stage (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .advance            (output_advance),
    .scan_en            (scan_en),
    .tile_symbol_i      (tile_symbol_i),
    .tile_symbol_q      (tile_symbol_q),
    .tile_quadrant      (tile_quadrant),
    .slip_likelihood    (vector_slip_likelihood),
    .differential       (vector_differential),
    .pilot              (vector_pilot),
    .slip               (vector_slip),
    .fec_valid          (fec_valid),
    .fec_symbol_i       (fec_symbol_i),
    .fec_symbol_q       (fec_symbol_q),
    .fec_quadrant       (fec_quadrant),
    .fec_slip_likelihood(fec_slip_likelihood),
    .fec_differential   (fec_differential),
    .fec_pilot          (fec_pilot),
    .fec_slip           (fec_slip)
  );

  // APB scan chain
  // Chain 16 belongs to the APB domain and stays open until the flow stitches it.
  logic unused_scan_in;

  assign unused_scan_in = scan_in[16];
  assign scan_out[16] = 1'b0;

endmodule
