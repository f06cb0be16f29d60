// FEC output checker for the top-level testbench
module cpr_tb_scoreboard (
  input logic         fec_valid,
  input logic [511:0] fec_symbol_i,
  input logic [511:0] fec_symbol_q,
  input logic [127:0] fec_quadrant,
  input logic [3:0]   fec_slip_likelihood,
  input logic         fec_differential,
  input logic         fec_pilot,
  input logic         fec_slip
);

  localparam int MAX_VECTORS = 8192;
  localparam int ERROR_LIMIT = 20;
  localparam int LANES_SHOWN = 8;

  // fec_valid falls at most 5 cycles after rst_n is sampled low, and rst_n
  // driven low in cycle F is sampled at the end of cycle F. Vectors may
  // still leave up to cycle F + 5, and from F + 6 on the outputs read zero.
  localparam int RESET_SETTLE = 6;

  // A vector reaches R3 at the third edge after it is presented, and then
  // moves one stage at each edge that follows a real vector in R2. It leaves
  // R21 at the third edge after the 18th real vector behind it was presented,
  // which makes 21 cycles at full rate. With fewer real vectors behind it
  // before the end of the case or a core reset it never leaves.
  localparam int ENTRY_EDGES = 3;
  localparam int HELD_STAGES = 18;
  localparam int COUNTER_STAGE = 14;

  // Fields of expect.hex
  localparam int INPUT_CYCLE_MSB = 1179;
  localparam int INPUT_CYCLE_LSB = 1160;
  localparam int DROPPABLE_BIT = 1159;
  localparam int PILOT_BIT = 1157;
  localparam int OUTPUT_BITS = 1159;

  // Case files
  logic [31:0]   meta [8];
  logic [1183:0] expected_main [MAX_VECTORS];
  logic [1183:0] expected_alt [MAX_VECTORS];
  logic [7:0]    events [MAX_VECTORS];
  int            vector_count;

  // Every real vector, listed or not, by the stimulus line it came in
  int accepted_lines[$];
  bit listed[$];
  int position [MAX_VECTORS];
  int exit_cycle [MAX_VECTORS];

  // Progress
  int base;
  bit started;
  int next;
  int errors;
  logic [OUTPUT_BITS-1:0] held;

  // Core resets, as stimulus lines and as the bench cycles in which rst_n
  // was driven low
  int reset_lines[$];
  int reset_cycles[$];
  int last_reset;
  bit settle_pending;

  // Threshold windows. Vectors entering before old_before see the tables
  // that held until then, those from new_from on see table after, and those
  // in between may see any table of during. Table 0 is expect.hex and table
  // 1 expect_alt.hex.
  int         window_old_before[$];
  int         window_new_from[$];
  logic [1:0] window_during[$];
  int         window_after[$];

  // Tables that the last valid pilot agreed with. They set the mode of the
  // vectors up to the next valid pilot.
  logic [1:0] carried;
  int         last_matched_input;

  // Figures
  int delivered;
  int delivered_alternative;
  int first_delivery;
  int last_delivery;
  int worst_latency;

  initial begin
    vector_count = 0;
    base = 0;
    started = 1'b0;
    next = 0;
    errors = 0;
    held = '0;
    reset_cycles.push_back(0);
    last_reset = 0;
    settle_pending = 1'b1;
    carried = 2'b11;
    last_matched_input = -1;
    delivered = 0;
    delivered_alternative = 0;
    first_delivery = -1;
    last_delivery = -1;
    worst_latency = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s", message);
  endfunction

  function automatic bit too_many_errors();
    return errors >= ERROR_LIMIT;
  endfunction

  function automatic void load(string case_dir);
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/expect.hex"}, expected_main);
    $readmemh({case_dir, "/expect_alt.hex"}, expected_alt);
    $readmemh({case_dir, "/events.hex"}, events);
    vector_count = int'(meta[1]);
    if (vector_count > MAX_VECTORS) begin
      fail($sformatf("%s holds %0d vectors, more than the bench's %0d", case_dir, vector_count, MAX_VECTORS));
      vector_count = MAX_VECTORS;
    end
  endfunction

  function automatic int input_cycle(int index);
    return base + int'(expected_main[index][INPUT_CYCLE_MSB:INPUT_CYCLE_LSB]);
  endfunction

  function automatic bit droppable(int index);
    return expected_main[index][DROPPABLE_BIT];
  endfunction

  // Cycle in which a vector is loaded into a stage from R3 to R21, or -1
  // when it never gets there
  function automatic int stage_cycle(int index, int stage);
    int behind = position[index] + stage - ENTRY_EDGES;
    if (position[index] < 0 || behind >= accepted_lines.size()) return -1;
    foreach (reset_lines[k]) begin
      if (reset_lines[k] > accepted_lines[position[index]] && reset_lines[k] <= accepted_lines[behind]) return -1;
    end
    return base + accepted_lines[behind] + ENTRY_EDGES;
  endfunction

  // The listed vectors are found among the real ones, and each gets the
  // cycle in which it must leave
  function automatic void start(int first_cycle, int falls[$], int accepted[$]);
    int next_accepted = 0;

    base = first_cycle;
    started = 1'b1;
    reset_lines = falls;
    accepted_lines = accepted;
    listed = {};
    foreach (accepted_lines[k]) listed.push_back(1'b0);

    for (int index = 0; index < vector_count; index++) begin
      int line = input_cycle(index) - base;
      while (next_accepted < accepted_lines.size() && accepted_lines[next_accepted] < line) next_accepted++;
      position[index] = -1;
      if (next_accepted < accepted_lines.size() && accepted_lines[next_accepted] == line) begin
        position[index] = next_accepted;
        listed[next_accepted] = 1'b1;
      end else begin
        fail($sformatf("vector %0d of the case, line %0d, is not a real vector of the stimulus", index, line));
      end
      exit_cycle[index] = stage_cycle(index, ENTRY_EDGES + HELD_STAGES);
      if (exit_cycle[index] < 0 && !droppable(index))
        fail($sformatf("vector %0d of the case, line %0d, has too few real vectors behind it to leave", index, line));
    end
  endfunction

  function automatic void core_reset(int cycle);
    reset_cycles.push_back(cycle);
    last_reset = cycle;
    settle_pending = 1'b1;
  endfunction

  function automatic int reset_before(int cycle);
    int latest = -1;
    foreach (reset_cycles[k]) begin
      if (reset_cycles[k] <= cycle) latest = reset_cycles[k];
    end
    return latest;
  endfunction

  // Threshold windows
  function automatic void add_window(int old_before, int new_from, logic [1:0] during, int after);
    window_old_before.push_back(old_before);
    window_new_from.push_back(new_from);
    window_during.push_back(during);
    window_after.push_back(after);
  endfunction

  // Narrows the last window, which was opened before its edges were known
  function automatic void update_window(int old_before, int new_from);
    window_old_before[window_old_before.size() - 1] = old_before;
    window_new_from[window_new_from.size() - 1] = new_from;
  endfunction

  function automatic logic [1:0] window_tables(int cycle);
    logic [1:0] tables = 2'b01;
    foreach (window_old_before[k]) begin
      if (cycle >= window_new_from[k]) tables = 2'b01 << window_after[k];
      else if (cycle >= window_old_before[k]) tables = tables | window_during[k];
    end
    return tables;
  endfunction

  // Events of the vectors that entered in cycles first to last and were
  // counted at R14 by cycle reached_by. With reached_by negative the count is
  // an upper bound, which takes the most events for each real vector that
  // the case does not list. Kinds: 0 slips, 1 missing pilots, 2 ambiguous
  // steps.
  function automatic int count_events(int kind, int first, int last, int reached_by);
    int total = 0;

    if (!started) return 0;
    if (reached_by < 0) begin
      foreach (accepted_lines[k]) begin
        if (!listed[k] && base + accepted_lines[k] >= first && base + accepted_lines[k] <= last)
          total += kind == 2 ? 8 : 1;
      end
    end
    for (int index = 0; index < vector_count; index++) begin
      int entered = input_cycle(index);
      int counted = reached_by < 0 ? 0 : stage_cycle(index, COUNTER_STAGE);
      if (entered >= first && entered <= last && counted >= 0 && (reached_by < 0 || counted <= reached_by)) begin
        case (kind)
          0: total += int'(events[index][0]);
          1: total += int'(events[index][1]);
          default: total += int'(events[index][7:4]);
        endcase
      end
    end
    return total > 65535 ? 65535 : total;
  endfunction

  // Comparison
  function automatic logic [OUTPUT_BITS-1:0] outputs();
    return {fec_slip, fec_pilot, fec_differential, fec_slip_likelihood, fec_quadrant, fec_symbol_q, fec_symbol_i};
  endfunction

  function automatic logic [1:0] allowed_tables(int index);
    bit reset_between = 1'b0;
    foreach (reset_cycles[k]) begin
      if (reset_cycles[k] > last_matched_input && reset_cycles[k] <= input_cycle(index)) reset_between = 1'b1;
    end
    if (expected_main[index][PILOT_BIT]) return window_tables(input_cycle(index));
    return reset_between ? 2'b11 : carried;
  endfunction

  function automatic logic [1:0] matching_tables(int index, logic [OUTPUT_BITS-1:0] value);
    return {value == expected_alt[index][OUTPUT_BITS-1:0], value == expected_main[index][OUTPUT_BITS-1:0]};
  endfunction

  function automatic void show_difference(int cycle, int index, logic [OUTPUT_BITS-1:0] value);
    logic [1:0] tables = allowed_tables(index);
    logic [OUTPUT_BITS-1:0] wanted = tables[0] ? expected_main[index][OUTPUT_BITS-1:0] : expected_alt[index][OUTPUT_BITS-1:0];
    string source = "expect_alt.hex";
    int lanes = 0;

    if (tables == 2'b11) source = "either file";
    else if (tables[0]) source = "expect.hex";
    fail($sformatf("cycle %0d: vector %0d (input cycle %0d, line %0d, %s) differs", cycle, index,
                   input_cycle(index), input_cycle(index) - base, source));
    if (value[1158] != wanted[1158]) $display("  fec_slip %0d, expected %0d", value[1158], wanted[1158]);
    if (value[1157] != wanted[1157]) $display("  fec_pilot %0d, expected %0d", value[1157], wanted[1157]);
    if (value[1156] != wanted[1156]) $display("  fec_differential %0d, expected %0d", value[1156], wanted[1156]);
    if (value[1155:1152] != wanted[1155:1152])
      $display("  fec_slip_likelihood %0d, expected %0d", value[1155:1152], wanted[1155:1152]);
    for (int lane = 0; lane < 64; lane++) begin
      logic [7:0] got_i = value[8*lane +: 8];
      logic [7:0] got_q = value[512 + 8*lane +: 8];
      logic [1:0] got_quadrant = value[1024 + 2*lane +: 2];
      logic [7:0] want_i = wanted[8*lane +: 8];
      logic [7:0] want_q = wanted[512 + 8*lane +: 8];
      logic [1:0] want_quadrant = wanted[1024 + 2*lane +: 2];
      if (got_i != want_i || got_q != want_q || got_quadrant != want_quadrant) begin
        if (lanes < LANES_SHOWN)
          $display("  lane %0d: i %0d q %0d quadrant %0d, expected i %0d q %0d quadrant %0d", lane,
                   $signed(got_i), $signed(got_q), got_quadrant, $signed(want_i), $signed(want_q), want_quadrant);
        lanes++;
      end
    end
    if (lanes > LANES_SHOWN) $display("  %0d lanes differ in all", lanes);
  endfunction

  // Names the vector that a delivery equals, when none was due
  function automatic void show_unexpected(logic [OUTPUT_BITS-1:0] value);
    for (int index = (next > 8 ? next - 8 : 0); index < vector_count && index < next + 40; index++) begin
      if (|matching_tables(index, value)) begin
        $display("  it equals vector %0d (input cycle %0d), due in cycle %0d", index, input_cycle(index),
                 exit_cycle[index]);
        return;
      end
    end
    if (next < vector_count) $display("  the next vector, %0d, is due in cycle %0d", next, exit_cycle[next]);
  endfunction

  function automatic void deliver(int cycle, int index, logic [OUTPUT_BITS-1:0] value);
    logic [1:0] agreed = matching_tables(index, value) & allowed_tables(index);
    int latency = cycle - input_cycle(index);

    if (agreed == 2'b00) show_difference(cycle, index, value);
    else carried = agreed;
    if (agreed == 2'b10) delivered_alternative++;
    last_matched_input = input_cycle(index);

    if (latency > worst_latency) worst_latency = latency;
    delivered++;
    if (first_delivery < 0) first_delivery = cycle;
    last_delivery = cycle;
  endfunction

  // Called once per cycle, at the falling edge of clk
  function automatic void sample(int cycle);
    logic [OUTPUT_BITS-1:0] value = outputs();
    bit settling = cycle > last_reset && cycle < last_reset + RESET_SETTLE;
    bit due;
    bit early;

    // Vectors caught in a core reset
    if (settle_pending && cycle >= last_reset + RESET_SETTLE) begin
      settle_pending = 1'b0;
      held = '0;
      while (started && next < vector_count && input_cycle(next) < last_reset) next++;
    end

    // Outputs are unknown until the first reset has acted
    if (cycle < RESET_SETTLE) return;

    // Vectors that never leave, and droppable ones that did not. While the
    // core takes a reset, the pipeline may still move on vectors that came
    // after rst_n fell, so the droppable vectors before the reset may leave
    // early, in order.
    while (started && next < vector_count && !(settling && input_cycle(next) < last_reset && droppable(next)) &&
           (exit_cycle[next] < 0 || exit_cycle[next] < cycle)) next++;
    due = started && next < vector_count && exit_cycle[next] == cycle;
    early = started && next < vector_count && settling && input_cycle(next) < last_reset && droppable(next);

    if (fec_valid) begin
      if (due || early) begin
        deliver(cycle, next, value);
        next++;
      end else begin
        fail($sformatf("cycle %0d: fec_valid high with no vector due", cycle));
        show_unexpected(value);
      end
      held = value;
      return;
    end

    if (due && !early) begin
      if (!droppable(next))
        fail($sformatf("cycle %0d: vector %0d (input cycle %0d, line %0d) is due and fec_valid is low", cycle, next,
                       input_cycle(next), input_cycle(next) - base));
      next++;
    end

    // Data outputs while fec_valid is low
    if (settling) begin
      if (value != held && value != '0)
        fail($sformatf("cycle %0d: outputs neither held nor zero while the core resets", cycle));
    end else if (value != held) begin
      fail($sformatf("cycle %0d: outputs changed while fec_valid is low", cycle));
      held = value;
    end
  endfunction

  function automatic void finish(int cycle);
    while (next < vector_count) begin
      if (exit_cycle[next] >= cycle && !droppable(next))
        fail($sformatf("cycle %0d: vector %0d is due in cycle %0d, after the end of the run", cycle, next,
                       exit_cycle[next]));
      next++;
    end
  endfunction

endmodule
