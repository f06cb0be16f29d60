package cpr_pkg;

  // Test phases per quadrant, chosen from the first synthesis (12 to 20)
  localparam int NUM_PHASES = 20;

  localparam int INDEX_BITS = 5;
  localparam int COST_BITS = 10;
  localparam int WINDOW_BITS = 12;
  localparam int LANES = 64;
  localparam int TILES = 8;
  localparam int TILE_LANES = 8;

endpackage
