// Central phase network. We add each group's costs to its two neighbors', with group 7
// waiting one vector for group 0 of the next, and take the minimum of every window as the
// group's fine index. Index steps between neighboring groups become quadrant steps that are
// summed ahead of time, so the only loop between vectors is the 2-bit carry at R14, where the
// pilot's anchor is applied. Tile 0's reference on the link from tile 7 is also kept here.
module cpr_phase_network #(
  parameter int NUM_PHASES = cpr_pkg::NUM_PHASES
) (
  input  logic                                                     clk,
  input  logic                                                     rst_n,
  input  logic                                                     advance,
  input  logic                                                     scan_en,

  // Tile costs at R7, tile t from bit t*NUM_PHASES*10
  input  logic [cpr_pkg::TILES*NUM_PHASES*cpr_pkg::COST_BITS-1:0]  tile_cost,
  input  logic [3:0]                                               ambiguity_band,

  // Pilot check, index and group at R12, anchor at R13
  output logic [cpr_pkg::TILES*cpr_pkg::INDEX_BITS-1:0]            fine_index,
  input  logic [2:0]                                               pilot_group,
  input  logic                                                     valid_pilot,
  input  logic [1:0]                                               anchor,

  // Slip estimator, count at R13 and slip unregistered
  output logic [3:0]                                               ambiguous_steps,
  output logic                                                     slip,

  // Tiles at R15
  output logic [cpr_pkg::TILES*cpr_pkg::INDEX_BITS-1:0]            phase_index,
  output logic [cpr_pkg::TILES*2-1:0]                              phase_quadrant,

  // Link from tile 7 to tile 0
  input  logic [1:0]                                               link_quadrant_last,
  output logic [1:0]                                               link_quadrant_first
);

  localparam int TILES = cpr_pkg::TILES;
  localparam int INDEX_BITS = cpr_pkg::INDEX_BITS;
  localparam int COST_BITS = cpr_pkg::COST_BITS;
  localparam int WINDOW_BITS = cpr_pkg::WINDOW_BITS;
  localparam int BLOCK = 4;
  localparam int BLOCKS = (NUM_PHASES + BLOCK - 1) / BLOCK;
  localparam int HALF = NUM_PHASES / 2;
  localparam int PHASE_BITS = $clog2(NUM_PHASES);
  localparam int PREFIX_LEVELS = $clog2(TILES);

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

  // Real vector tokens from R3 to R18
  logic [18:3] real_token;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      real_token <= '0;
    end else begin
      real_token <= {real_token[17:3], 1'b1};
    end
  end

  // R8 and R9 cost registers
  logic [TILES-1:0][NUM_PHASES-1:0][COST_BITS-1:0] center_cost;
  logic [TILES-1:0][NUM_PHASES-1:0][COST_BITS-1:0] waiting_cost;

  always_ff @(posedge gated_clk) begin
    center_cost <= tile_cost;
    waiting_cost <= center_cost;
  end

  // Group 7 of the previous real vector
  logic [NUM_PHASES-1:0][COST_BITS-1:0] previous_cost;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      previous_cost <= '0;
    end else if (real_token[9]) begin
      previous_cost <= waiting_cost[TILES-1];
    end
  end

  // R10 window sums
  logic [TILES-1:0][NUM_PHASES-1:0][COST_BITS-1:0] left_cost;
  logic [TILES-1:0][NUM_PHASES-1:0][COST_BITS-1:0] right_cost;
  logic [TILES-1:0][NUM_PHASES-1:0][WINDOW_BITS-1:0] window_sum;

  assign left_cost = {waiting_cost[TILES-2:0], previous_cost};
  assign right_cost = {center_cost[0], waiting_cost[TILES-1:1]};

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < NUM_PHASES; b++) begin
        window_sum[t][b] <= WINDOW_BITS'(left_cost[t][b]) + WINDOW_BITS'(waiting_cost[t][b]) + WINDOW_BITS'(right_cost[t][b]);
      end
    end
  end

  // Minimum within blocks of four
  // Unused places in the last block hold all ones, which is above any window sum (3069).
  logic [TILES-1:0][BLOCKS*BLOCK-1:0][WINDOW_BITS-1:0] padded_sum;
  logic [TILES-1:0][BLOCKS-1:0][BLOCK-1:0] block_winner;
  logic [TILES-1:0][BLOCKS-1:0][WINDOW_BITS-1:0] block_minimum_next;
  logic [TILES-1:0][BLOCKS-1:0][1:0] block_offset_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < BLOCKS * BLOCK; b++) begin
        padded_sum[t][b] = (b < NUM_PHASES) ? window_sum[t][b % NUM_PHASES] : '1;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        for (int j = 0; j < BLOCK; j++) begin
          block_winner[t][block][j] = 1'b1;
          for (int i = 0; i < BLOCK; i++) begin
            if (i < j) begin
              block_winner[t][block][j] &= padded_sum[t][block*BLOCK+j] < padded_sum[t][block*BLOCK+i];
            end else if (i > j) begin
              block_winner[t][block][j] &= padded_sum[t][block*BLOCK+j] <= padded_sum[t][block*BLOCK+i];
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        block_minimum_next[t][block] = '0;
        block_offset_next[t][block] = '0;
        for (int j = 0; j < BLOCK; j++) begin
          if (block_winner[t][block][j]) begin
            block_minimum_next[t][block] |= padded_sum[t][block*BLOCK+j];
            block_offset_next[t][block] |= 2'(j);
          end
        end
      end
    end
  end

  // Flat windows
  logic [TILES-1:0] window_flat_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      window_flat_next[t] = 1'b1;
      for (int b = 1; b < NUM_PHASES; b++) begin
        window_flat_next[t] &= window_sum[t][b] == window_sum[t][0];
      end
    end
  end

  // R11 registers
  logic [TILES-1:0][BLOCKS-1:0][WINDOW_BITS-1:0] block_minimum;
  logic [TILES-1:0][BLOCKS-1:0][1:0] block_offset;
  logic [TILES-1:0] window_flat;

  always_ff @(posedge gated_clk) begin
    block_minimum <= block_minimum_next;
    block_offset <= block_offset_next;
    window_flat <= window_flat_next;
  end

  // Minimum across blocks
  logic [TILES-1:0][BLOCKS-1:0] group_winner;
  logic [TILES-1:0][PHASE_BITS-1:0] index_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < BLOCKS; j++) begin
        group_winner[t][j] = 1'b1;
        for (int i = 0; i < BLOCKS; i++) begin
          if (i < j) begin
            group_winner[t][j] &= block_minimum[t][j] < block_minimum[t][i];
          end else if (i > j) begin
            group_winner[t][j] &= block_minimum[t][j] <= block_minimum[t][i];
          end
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      index_next[t] = '0;
      for (int j = 0; j < BLOCKS; j++) begin
        if (group_winner[t][j]) begin
          index_next[t] |= PHASE_BITS'(j * BLOCK) | PHASE_BITS'(block_offset[t][j]);
        end
      end
    end
  end

  // R12 fine index and flatness
  logic [TILES-1:0][PHASE_BITS-1:0] index;
  logic [TILES-1:0] flat;

  always_ff @(posedge gated_clk) begin
    index <= index_next;
    flat <= window_flat;
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      fine_index[INDEX_BITS*t +: INDEX_BITS] = INDEX_BITS'(index[t]);
    end
  end

  // Group 7 of the previous real vector
  logic [PHASE_BITS-1:0] previous_index;
  logic previous_flat;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      previous_index <= '0;
      previous_flat <= 1'b0;
    end else if (real_token[12]) begin
      previous_index <= index[TILES-1];
      previous_flat <= flat[TILES-1];
    end
  end

  // Steps between neighboring groups
  logic [TILES-1:0][PHASE_BITS-1:0] left_index;
  logic [TILES-1:0] left_flat;

  assign left_index = {index[TILES-2:0], previous_index};
  assign left_flat = {flat[TILES-2:0], previous_flat};

  // Ambiguity band limits
  logic [PHASE_BITS-1:0] band_low;
  logic [PHASE_BITS:0] band_high;

  assign band_low = (ambiguity_band >= 4'(HALF)) ? '0 : PHASE_BITS'(HALF - int'(ambiguity_band));
  assign band_high = (PHASE_BITS+1)'(HALF) + (PHASE_BITS+1)'(ambiguity_band);

  // Quadrant steps and ambiguity
  logic [TILES-1:0] rising;
  logic [TILES-1:0][PHASE_BITS-1:0] step_size;
  logic [TILES-1:0][1:0] quadrant_step;
  logic [TILES-1:0] ambiguous;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      rising[t] = index[t] > left_index[t];
      step_size[t] = rising[t] ? index[t] - left_index[t] : left_index[t] - index[t];
      // A step of -1 is held as 3
      if (step_size[t] > PHASE_BITS'(HALF)) begin
        quadrant_step[t] = rising[t] ? 2'd3 : 2'd1;
      end else begin
        quadrant_step[t] = 2'd0;
      end
      ambiguous[t] = flat[t] || left_flat[t] || (step_size[t] >= band_low && (PHASE_BITS+1)'(step_size[t]) <= band_high);
    end
  end

  // Prefix sums of the quadrant steps
  logic [PREFIX_LEVELS:0][TILES-1:0][1:0] prefix;

  assign prefix[0] = quadrant_step;

  for (genvar level = 1; level <= PREFIX_LEVELS; level++) begin : g_prefix
    for (genvar t = 0; t < TILES; t++) begin : g_group
      if (t >= (1 << (level - 1))) begin : g_add
        assign prefix[level][t] = prefix[level-1][t] + prefix[level-1][t-(1<<(level-1))];
      end else begin : g_keep
        assign prefix[level][t] = prefix[level-1][t];
      end
    end
  end

  logic [3:0] ambiguous_total;

  always_comb begin
    ambiguous_total = '0;
    for (int t = 0; t < TILES; t++) begin
      ambiguous_total += 4'(ambiguous[t]);
    end
  end

  // R13 registers
  logic [TILES-1:0][1:0] quadrant_sum;
  logic [1:0] pilot_sum;
  logic [TILES-1:0][PHASE_BITS-1:0] index_delayed;

  always_ff @(posedge gated_clk) begin
    quadrant_sum <= prefix[PREFIX_LEVELS];
    pilot_sum <= prefix[PREFIX_LEVELS][pilot_group];
    ambiguous_steps <= ambiguous_total;
    index_delayed <= index;
  end

  // Anchor and carry
  logic [1:0] carry;
  logic [1:0] pilot_base;
  logic [1:0] vector_base;

  assign pilot_base = anchor - pilot_sum;
  assign vector_base = valid_pilot ? pilot_base : carry;
  logic anchored;

  // The first valid pilot after reset acquires the count, so it is no slip.
  assign slip = valid_pilot && anchored && (pilot_base != carry);

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      carry <= '0;
      anchored <= 1'b0;
    end else if (real_token[13]) begin
      carry <= vector_base + quadrant_sum[TILES-1];
      anchored <= anchored || valid_pilot;
    end
  end

  // R14 registers
  logic [TILES-1:0][1:0] group_quadrant;
  logic [TILES-1:0][PHASE_BITS-1:0] index_anchored;
  logic [1:0] delta;

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < TILES; t++) begin
      group_quadrant[t] <= vector_base + quadrant_sum[t];
    end
    index_anchored <= index_delayed;
    delta <= valid_pilot ? pilot_base - carry : 2'd0;
  end

  // R15 registers to the tiles
  logic [TILES-1:0][PHASE_BITS-1:0] tile_index;

  always_ff @(posedge gated_clk) begin
    tile_index <= index_anchored;
    phase_quadrant <= group_quadrant;
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      phase_index[INDEX_BITS*t +: INDEX_BITS] = INDEX_BITS'(tile_index[t]);
    end
  end

  // Delta follows the vector to R18
  logic [18:15][1:0] link_delta;

  always_ff @(posedge gated_clk) begin
    link_delta <= {link_delta[17:15], delta};
  end

  // Tile 0 reference
  // A re-anchor turns the vector's symbols by -delta quadrants, so the reference from the
  // previous vector takes the same turn to keep the differential chain intact.
  logic [1:0] link_reference;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      link_reference <= '0;
    end else if (real_token[18]) begin
      link_reference <= link_quadrant_last;
    end
  end

  assign link_quadrant_first = link_reference - link_delta[18];

endmodule
