// Top-level testbench of azalea_cpr
module azalea_cpr_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_SLIP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_MISSING_COUNT = 12'h014;
  localparam logic [11:0] ADDR_AMBIGUOUS_COUNT = 12'h018;

  localparam logic [31:0] ID_VALUE = {24'h435052, 8'(cpr_pkg::NUM_PHASES)};
  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h0000_1188;
  localparam logic [31:0] THRESHOLD_BITS = 32'h0000_3fff;

  // Run limits and protocol timing
  localparam int MAX_LINES = 8192;
  localparam int START_UP_CYCLES = 72;
  localparam int DRAIN_CYCLES = 60;
  localparam int SNAPSHOT_WAITS = 3;
  localparam int LOAD_WAITS_MAX = 10;

  // A new threshold or a counter snapshot is seen by vectors that entered
  // up to this many cycles before the APB edge
  localparam int CROSSING_CYCLES = 40;

  // Rising edge k of clk ends cycle k - 1 and starts cycle k. Both clocks
  // start 1 ps late to keep their first edges apart from the set-up at time
  // zero, and the margin keeps an APB edge that meets a clk edge on the
  // lenient side.
  localparam real CLOCK_START_NS = 0.001;
  localparam real EDGE_MARGIN = 1.0e-6;

  // The APB domain enters reset three apb_clk edges after apb_presetn falls,
  // and the core's thresholds return to the defaults 4 clk cycles later
  localparam int APB_RESET_EDGES = 3;
  localparam int APB_RESET_CORE_CYCLES = 4;

  // End of a threshold window that is not known yet
  localparam int MAX_CYCLES = 1 << 30;

  string test_name;
  string case_name;
  string case_dir;
  real   clk_period;
  real   apb_period;
  int    apb_phase_ps;

  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;
  int   cycle;

  logic         eq_valid;
  logic [511:0] eq_symbol_i;
  logic [511:0] eq_symbol_q;
  logic         fs_pilot_valid;
  logic [5:0]   fs_pilot_lane;
  logic [1:0]   fs_pilot_quadrant;
  logic         fec_valid;
  logic [511:0] fec_symbol_i;
  logic [511:0] fec_symbol_q;
  logic [127:0] fec_quadrant;
  logic [3:0]   fec_slip_likelihood;
  logic         fec_differential;
  logic         fec_pilot;
  logic         fec_slip;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  azalea_cpr dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .eq_valid            (eq_valid),
    .eq_symbol_i         (eq_symbol_i),
    .eq_symbol_q         (eq_symbol_q),
    .fs_pilot_valid      (fs_pilot_valid),
    .fs_pilot_lane       (fs_pilot_lane),
    .fs_pilot_quadrant   (fs_pilot_quadrant),
    .fec_valid           (fec_valid),
    .fec_symbol_i        (fec_symbol_i),
    .fec_symbol_q        (fec_symbol_q),
    .fec_quadrant        (fec_quadrant),
    .fec_slip_likelihood (fec_slip_likelihood),
    .fec_differential    (fec_differential),
    .fec_pilot           (fec_pilot),
    .fec_slip            (fec_slip),
    .apb_pclk            (apb_pclk),
    .apb_presetn         (apb_presetn),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_pprot           (apb_pprot),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  cpr_tb_apb_master apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  cpr_tb_scoreboard scoreboard (
    .fec_valid           (fec_valid),
    .fec_symbol_i        (fec_symbol_i),
    .fec_symbol_q        (fec_symbol_q),
    .fec_quadrant        (fec_quadrant),
    .fec_slip_likelihood (fec_slip_likelihood),
    .fec_differential    (fec_differential),
    .fec_pilot           (fec_pilot),
    .fec_slip            (fec_slip)
  );

  // Run settings
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("apb_phase_ps=%d", apb_phase_ps)) apb_phase_ps = 0;
    apb_period = 10.0;
    case_dir = {"tests/cases/", case_name};
  end

  // Clocks
  initial begin
    clk = 1'b0;
    #(CLOCK_START_NS * 1ns);
    forever #(clk_period * 0.5ns) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(CLOCK_START_NS * 1ns);
    #(apb_phase_ps * 1ps);
    forever #(apb_period * 0.5ns) apb_pclk = ~apb_pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Times in clk cycles
  function automatic real edges_at(realtime when);
    return (when / 1ns - CLOCK_START_NS) / clk_period + 0.5;
  endfunction

  // Cycle of the last rising clk edge at or before a time
  function automatic int cycle_at(realtime when);
    return int'($floor(edges_at(when) + EDGE_MARGIN));
  endfunction

  // First cycle whose vector is presented at or after a time
  function automatic int first_cycle_from(realtime when);
    return int'($ceil(edges_at(when) - EDGE_MARGIN));
  endfunction

  // First cycle whose vector is sampled no more than some cycles before a time
  function automatic int first_cycle_within(realtime when, int cycles);
    return int'($ceil(edges_at(when) - 1.0 - cycles - EDGE_MARGIN));
  endfunction

  function automatic void fail(string message);
    scoreboard.fail(message);
  endfunction

  // Stimulus
  logic [1035:0] stimulus [MAX_LINES];
  int            stimulus_lines;
  int            base;
  bit            core_release;
  bit            idle_noise;
  int            first_release_line;
  int            reset_fall_lines[$];
  int            reset_rise_lines[$];
  int            accepted_lines[$];

  function automatic void drive_core_reset(logic value);
    if (rst_n && !value) scoreboard.core_reset(cycle);
    rst_n = value;
  endfunction

  always @(negedge clk) begin
    logic [1035:0] line;

    scoreboard.sample(cycle);

    if (base >= 0 && cycle >= base && cycle < base + stimulus_lines) begin
      line = stimulus[cycle - base];
      drive_core_reset(line[1034]);
      eq_valid = line[1033];
      fs_pilot_valid = line[1032];
      fs_pilot_lane = line[1031:1026];
      fs_pilot_quadrant = line[1025:1024];
      eq_symbol_q = line[1023:512];
      eq_symbol_i = line[511:0];
      core_release = line[1034];
    end else begin
      drive_core_reset(core_release);
      eq_valid = 1'b0;
      if (idle_noise) begin
        for (int word = 0; word < 16; word++) begin
          eq_symbol_i[32*word +: 32] = $urandom;
          eq_symbol_q[32*word +: 32] = $urandom;
        end
        fs_pilot_valid = 1'($urandom);
        fs_pilot_lane = 6'($urandom);
        fs_pilot_quadrant = 2'($urandom);
      end else begin
        eq_symbol_i = '0;
        eq_symbol_q = '0;
        fs_pilot_valid = 1'b0;
        fs_pilot_lane = '0;
        fs_pilot_quadrant = '0;
      end
    end

    if (scoreboard.too_many_errors()) begin
      $display("BENCH FAIL: stopped after %0d errors in cycle %0d", scoreboard.errors, cycle);
      $finish;
    end
  end

  function automatic void load_case();
    logic previous = 1'b0;
    bit released = 1'b0;
    int running_from = MAX_LINES;

    scoreboard.load(case_dir);
    $readmemh({case_dir, "/stim.hex"}, stimulus);
    stimulus_lines = int'(scoreboard.meta[0]);
    if (stimulus_lines > MAX_LINES) begin
      fail($sformatf("%s holds %0d lines, more than the bench's %0d", case_dir, stimulus_lines, MAX_LINES));
      stimulus_lines = MAX_LINES;
    end

    // Core resets in traffic, after the first release. The core runs from
    // the 72nd cycle after a rising rst_n on.
    for (int line = 0; line < stimulus_lines; line++) begin
      logic value = stimulus[line][1034];
      if (value && !previous) begin
        if (released) reset_rise_lines.push_back(line);
        else first_release_line = line;
        released = 1'b1;
        running_from = line + START_UP_CYCLES;
      end
      if (!value && previous) reset_fall_lines.push_back(line);
      if (value && line >= running_from && stimulus[line][1033]) accepted_lines.push_back(line);
      previous = value;
    end
  endfunction

  // The case begins with the core in reset, so the APB tests in traffic
  // wait for its start-up
  task automatic start_stimulus();
    @(negedge clk);
    base = cycle + 1;
    scoreboard.start(base, reset_fall_lines, accepted_lines);
    wait (cycle >= base + first_release_line + START_UP_CYCLES);
    wait_status_clear(32'h1, "start-up of the case");
  endtask

  task automatic wait_stimulus_end();
    wait (cycle >= base + stimulus_lines + DRAIN_CYCLES);
  endtask

  // APB checks
  function automatic bit transfer_completed(string what);
    if (apb.timed_out) fail($sformatf("%s: apb_pready never rose", what));
    if (apb.aborted) fail($sformatf("%s: aborted by apb_presetn", what));
    return !apb.timed_out && !apb.aborted;
  endfunction

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int max_waits,
                             string what);
    apb.transfer(1'b0, address, '0, '0, 1'b0);
    if (!transfer_completed(what)) return;
    if (apb.error) fail($sformatf("%s: apb_pslverr on a read of 0x%03h", what, address));
    if ((apb.read_data & mask) != (expected & mask))
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, apb.read_data, address, expected));
    if (apb.waits > max_waits) fail($sformatf("%s: %0d wait states, at most %0d expected", what, apb.waits, max_waits));
  endtask

  task automatic expect_error(logic write, logic [11:0] address, int max_waits, string what);
    apb.transfer(write, address, 32'($urandom), 4'b1111, 1'b0);
    if (!transfer_completed(what)) return;
    if (!apb.error) fail($sformatf("%s: no apb_pslverr at 0x%03h", what, address));
    if (!write && apb.read_data != '0) fail($sformatf("%s: read 0x%08h with apb_pslverr", what, apb.read_data));
    if (apb.waits > max_waits) fail($sformatf("%s: %0d wait states, at most %0d expected", what, apb.waits, max_waits));
  endtask

  task automatic write_threshold(logic [31:0] value, logic [3:0] strobe, int min_waits, int max_waits,
                                 string what, logic [11:0] address = ADDR_THRESHOLD, logic aligned = 1'b0);
    apb.transfer(1'b1, address, value, strobe, aligned);
    if (!transfer_completed(what)) return;
    if (apb.error) fail($sformatf("%s: apb_pslverr on a THRESHOLD write", what));
    if (apb.waits < min_waits || apb.waits > max_waits)
      fail($sformatf("%s: %0d wait states, expected %0d to %0d", what, apb.waits, min_waits, max_waits));
  endtask

  task automatic wait_status_clear(logic [31:0] mask, string what);
    for (int poll = 0; poll < 100; poll++) begin
      apb.transfer(1'b0, ADDR_STATUS, '0, '0, 1'b0);
      if (!transfer_completed(what)) return;
      if (apb.error) fail($sformatf("%s: apb_pslverr on a STATUS read", what));
      if (apb.waits > 0) fail($sformatf("%s: %0d wait states on a STATUS read", what, apb.waits));
      if ((apb.read_data & mask) == '0) return;
    end
    fail($sformatf("%s: STATUS stayed 0x%08h", what, apb.read_data));
  endtask

  // Reads one counter while the core runs and holds it to the vectors that
  // entered around the read
  task automatic check_counter(int kind, string what, int min_waits = SNAPSHOT_WAITS,
                               int max_waits = SNAPSHOT_WAITS, logic aligned = 1'b0);
    logic [11:0] address = kind == 0 ? ADDR_SLIP_COUNT : kind == 1 ? ADDR_MISSING_COUNT : ADDR_AMBIGUOUS_COUNT;
    int since;
    int low;
    int high;

    apb.transfer(1'b0, address, '0, '0, aligned);
    if (!transfer_completed(what)) return;
    since = scoreboard.reset_before(cycle_at(apb.setup_time)) + 1;
    low = scoreboard.count_events(kind, since, first_cycle_within(apb.setup_time, CROSSING_CYCLES) - 1,
                                  cycle_at(apb.setup_time));
    high = scoreboard.count_events(kind, since, cycle_at(apb.done_time), -1);
    if (apb.error) fail($sformatf("%s: apb_pslverr on a read of 0x%03h", what, address));
    else if (int'(apb.read_data) < low || int'(apb.read_data) > high)
      fail($sformatf("%s: counter 0x%03h read %0d between cycles %0d and %0d, expected %0d to %0d", what, address,
                     apb.read_data, cycle_at(apb.setup_time), cycle_at(apb.done_time), low, high));
    if (apb.waits < min_waits || apb.waits > max_waits)
      fail($sformatf("%s: %0d wait states on a counter read", what, apb.waits));
  endtask

  // A counter read that meets a core reset ends with apb_pslverr and zero
  // data, or with a count taken before the APB side saw the reset
  task automatic check_counter_near_reset(int kind, int reset_cycle, string what);
    logic [11:0] address = kind == 0 ? ADDR_SLIP_COUNT : kind == 1 ? ADDR_MISSING_COUNT : ADDR_AMBIGUOUS_COUNT;
    int since;
    int high;

    apb.transfer(1'b0, address, '0, '0, 1'b0);
    if (!transfer_completed(what)) return;
    since = scoreboard.reset_before(reset_cycle - 1) + 1;
    high = scoreboard.count_events(kind, since, cycle_at(apb.done_time), -1);
    if (apb.error && apb.read_data != '0) fail($sformatf("%s: read 0x%08h with apb_pslverr", what, apb.read_data));
    if (!apb.error && int'(apb.read_data) > high)
      fail($sformatf("%s: counter 0x%03h read %0d, at most %0d expected", what, address, apb.read_data, high));
    if (apb.waits > SNAPSHOT_WAITS) fail($sformatf("%s: %0d wait states on a counter read", what, apb.waits));
  endtask

  task automatic check_counters(string what);
    for (int kind = 0; kind < 3; kind++) check_counter(kind, what);
  endtask

  // A threshold write that the core may apply to vectors entering up to
  // CROSSING_CYCLES before its completing edge. The window opens before the
  // write, from the earliest edge that could complete it, because a vector
  // can be checked before the write task returns.
  task automatic open_threshold_window(int table_after);
    scoreboard.add_window(first_cycle_within($realtime + apb_period * 1ns, CROSSING_CYCLES), MAX_CYCLES, 2'b11,
                          table_after);
  endtask

  task automatic switch_threshold(int table_after, int min_waits, logic aligned, string what);
    logic [31:0] value = scoreboard.meta[2 + table_after];
    open_threshold_window(table_after);
    write_threshold(value, 4'b1111, min_waits, LOAD_WAITS_MAX, what, ADDR_THRESHOLD, aligned);
    scoreboard.update_window(first_cycle_within(apb.done_time, CROSSING_CYCLES), first_cycle_from(apb.done_time));
  endtask

  // Resets and bring-up
  task automatic release_apb_reset();
    @(posedge apb_pclk);
    #1ns;
    apb_presetn = 1'b1;
  endtask

  task automatic assert_apb_reset(output realtime fall_time);
    @(posedge apb_pclk);
    #1ns;
    apb_presetn = 1'b0;
    fall_time = $realtime;
  endtask

  task automatic finish_apb_reset();
    repeat (APB_RESET_EDGES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    if (apb_pready) fail("apb_pready high while the APB domain is in reset");
    release_apb_reset();
  endtask

  // First cycle whose vectors must see the default thresholds after an APB
  // reset
  function automatic int apb_reset_landed(realtime fall_time);
    return first_cycle_from(fall_time + APB_RESET_EDGES * apb_period * 1ns + APB_RESET_CORE_CYCLES * clk_period * 1ns);
  endfunction

  task automatic release_core();
    @(negedge clk);
    core_release = 1'b1;
  endtask

  task automatic bring_up();
    // Both domains in reset
    repeat (4) @(posedge apb_pclk);

    // First access after the APB reset
    release_apb_reset();
    apb.transfer(1'b0, ADDR_ID, '0, '0, 1'b1);
    if (transfer_completed("ID after apb_presetn")) begin
      if (apb.read_data != ID_VALUE || apb.error)
        fail($sformatf("ID after apb_presetn: read 0x%08h, expected 0x%08h", apb.read_data, ID_VALUE));
      if (apb.waits < 1) fail("ID after apb_presetn: no wait state in the APB start-up");
    end
    expect_read(ADDR_STATUS, 32'h1, 32'hffff_fffd, 0, "STATUS in core reset");
    expect_error(1'b0, ADDR_SLIP_COUNT, 0, "counter read in core reset");

    if (test_name == "registers") register_tests_in_core_reset();

    // First access after the core reset
    release_core();
    expect_error(1'b0, ADDR_MISSING_COUNT, 0, "counter read in core start-up");
    wait_status_clear(32'h3, "core start-up");
    check_counters("counters after start-up");
    expect_read(ADDR_THRESHOLD, THRESHOLD_DEFAULT, THRESHOLD_BITS, 0, "THRESHOLD after start-up");

    if (test_name == "registers") register_tests_in_core_running();

    if (scoreboard.meta[2] != THRESHOLD_DEFAULT) begin
      write_threshold(scoreboard.meta[2], 4'b1111, 0, 0, "threshold of the case");
      wait_status_clear(32'h2, "threshold load of the case");
      expect_read(ADDR_THRESHOLD, scoreboard.meta[2], THRESHOLD_BITS, 0, "threshold of the case");
    end
  endtask

  // Register tests
  task automatic register_tests_in_core_reset();
    logic [11:0] unmapped [5] = '{12'h00c, 12'h01c, 12'h020, 12'h400, 12'hffc};
    logic [11:0] read_only [5] = '{ADDR_ID, ADDR_STATUS, ADDR_SLIP_COUNT, ADDR_MISSING_COUNT, ADDR_AMBIGUOUS_COUNT};

    expect_read(ADDR_ID, ID_VALUE, '1, 0, "ID");
    expect_read(ADDR_ID | 12'h003, ID_VALUE, '1, 0, "ID at an unaligned address");
    expect_read(ADDR_THRESHOLD, THRESHOLD_DEFAULT, '1, 0, "THRESHOLD default");
    expect_error(1'b0, ADDR_AMBIGUOUS_COUNT, 0, "AMBIGUOUS_COUNT in core reset");
    expect_error(1'b0, ADDR_MISSING_COUNT, 0, "MISSING_COUNT in core reset");

    foreach (unmapped[k]) begin
      expect_error(1'b0, unmapped[k], 0, "unmapped read");
      expect_error(1'b1, unmapped[k], 0, "unmapped write");
    end
    foreach (read_only[k]) expect_error(1'b1, read_only[k], 0, "write to a read-only register");
    expect_read(ADDR_ID, ID_VALUE, '1, 0, "ID after writes");
    expect_read(ADDR_THRESHOLD, THRESHOLD_DEFAULT, '1, 0, "THRESHOLD after unmapped writes");

    // Byte strobes and unused bits; a write during core reset is kept
    write_threshold(32'hffff_ffff, 4'b1111, 0, LOAD_WAITS_MAX, "THRESHOLD all ones");
    expect_read(ADDR_THRESHOLD, THRESHOLD_BITS, '1, 0, "THRESHOLD unused bits");
    write_threshold(32'h0000_0000, 4'b0001, 0, LOAD_WAITS_MAX, "THRESHOLD byte 0");
    expect_read(ADDR_THRESHOLD, 32'h0000_3f00, '1, 0, "THRESHOLD byte 0");
    write_threshold(32'hffff_2500, 4'b0010, 0, LOAD_WAITS_MAX, "THRESHOLD byte 1");
    expect_read(ADDR_THRESHOLD, 32'h0000_2500, '1, 0, "THRESHOLD byte 1");
    write_threshold(32'h1234_5678, 4'b1100, 0, LOAD_WAITS_MAX, "THRESHOLD bytes 2 and 3");
    expect_read(ADDR_THRESHOLD, 32'h0000_2500, '1, 0, "THRESHOLD bytes 2 and 3");
    write_threshold(32'h1234_5678, 4'b0000, 0, LOAD_WAITS_MAX, "THRESHOLD no strobe");
    expect_read(ADDR_THRESHOLD, 32'h0000_2500, '1, 0, "THRESHOLD no strobe");
    write_threshold(32'h0000_00a7, 4'b0001, 0, LOAD_WAITS_MAX, "THRESHOLD at an unaligned address",
                    ADDR_THRESHOLD | 12'h002);
    expect_read(ADDR_THRESHOLD, 32'h0000_25a7, '1, 0, "THRESHOLD at an unaligned address");
    write_threshold(THRESHOLD_DEFAULT, 4'b1111, 0, LOAD_WAITS_MAX, "THRESHOLD default again");
    expect_read(ADDR_THRESHOLD, THRESHOLD_DEFAULT, '1, 0, "THRESHOLD default again");
  endtask

  task automatic register_tests_in_core_running();
    // A write during a load waits for its acknowledge, and a counter read
    // does not wait for the load
    write_threshold(THRESHOLD_DEFAULT, 4'b1111, 0, 0, "THRESHOLD write, no load in flight");
    write_threshold(THRESHOLD_DEFAULT, 4'b1111, 1, LOAD_WAITS_MAX, "THRESHOLD write during a load", ADDR_THRESHOLD,
                    1'b1);
    check_counter(0, "counter read during a load");
    wait_status_clear(32'h2, "threshold load");
    expect_read(ADDR_STATUS, 32'h0, '1, 0, "STATUS with the core running");
    expect_error(1'b1, ADDR_SLIP_COUNT, 0, "counter write with the core running");
    expect_error(1'b0, 12'h030, 0, "unmapped read with the core running");
  endtask

  // Register accesses in traffic that leave the threshold as it is
  task automatic register_traffic();
    int round = 0;
    while (cycle < base + stimulus_lines) begin
      case (round % 6)
        0: expect_read(ADDR_ID, ID_VALUE, '1, 0, "ID in traffic");
        1: check_counters("counters in traffic");
        2: write_threshold(scoreboard.meta[2], 4'b1111, 0, LOAD_WAITS_MAX, "same THRESHOLD in traffic");
        3: write_threshold(scoreboard.meta[2] ^ 32'hff00, 4'b0001, 0, LOAD_WAITS_MAX, "THRESHOLD byte 0 in traffic");
        4: expect_error(1'b1, ADDR_STATUS, 0, "STATUS write in traffic");
        default: expect_read(ADDR_THRESHOLD, scoreboard.meta[2], '1, 0, "THRESHOLD in traffic");
      endcase
      repeat ($urandom_range(8, 1)) @(posedge apb_pclk);
      round++;
    end
  endtask

  task automatic counter_traffic();
    int kind = 0;
    while (cycle < base + stimulus_lines) begin
      check_counter(kind, "counter in traffic");
      kind = (kind + 1) % 3;
      repeat ($urandom_range(20, 2)) @(posedge apb_pclk);
    end
  endtask

  // Core resets in traffic. Each pulse gets a counter read either while
  // rst_n is low or in the first APB cycle after it rises, alternately, and
  // a read after the start-up. A short pulse leaves no time for both reads.
  // The APB side may see a short reset late, so the first read may still
  // return a count. Before the first reset the threshold has been written
  // once, and it is written again with the same value before the second.
  task automatic core_reset_traffic();
    int apb_cycles = int'(apb_period / clk_period);
    string first_read;

    if (!$value$plusargs("reset_read=%s", first_read)) first_read = "during";
    if (reset_fall_lines.size() == 0) fail($sformatf("%s holds no core reset in traffic", case_name));

    foreach (reset_fall_lines[k]) begin
      int fall = reset_fall_lines[k];
      int rise = k < reset_rise_lines.size() ? reset_rise_lines[k] : -1;
      bit during = (k % 2 == 0) == (first_read == "during");

      while (cycle < base + fall - 100) check_counter(k % 3, "counter before a core reset");

      if (during || rise < 0) begin
        wait (cycle >= base + fall + 1 - apb_cycles);
        check_counter_near_reset(0, base + fall, "counter read during rst_n");
        if (rise < 0) break;
      end else begin
        wait (cycle >= base + rise);
        wait (rst_n);
        check_counter_near_reset(2, base + fall, "counter read in the first APB cycle after rst_n");
      end

      wait_status_clear(32'h1, "core start-up");
      check_counters("counters after a core reset");
      expect_read(ADDR_THRESHOLD, scoreboard.meta[2], '1, 0, "THRESHOLD after a core reset");
      write_threshold(scoreboard.meta[2], 4'b1111, 0, LOAD_WAITS_MAX, "THRESHOLD written again");
    end
  endtask

  // APB resets in traffic, first during a counter snapshot, then during a
  // threshold load. Both leave the core with the default thresholds.
  task automatic apb_reset_traffic();
    realtime fall_time;

    if (scoreboard.meta[3] != THRESHOLD_DEFAULT)
      fail($sformatf("%s: meta[3] is 0x%08h, not the default threshold", case_name, scoreboard.meta[3]));

    wait (cycle >= base + stimulus_lines / 3);
    fork
      apb.transfer(1'b0, ADDR_SLIP_COUNT, '0, '0, 1'b0);
      begin
        wait (apb_penable);
        @(negedge apb_pclk);
        if (apb_pready) fail("counter read without wait states, the APB reset missed the snapshot");
        assert_apb_reset(fall_time);
        scoreboard.add_window(first_cycle_within(fall_time, CROSSING_CYCLES), apb_reset_landed(fall_time), 2'b11, 1);
        finish_apb_reset();
      end
    join
    if (!apb.aborted) fail("counter read went on through apb_presetn");

    // First access after the APB reset
    apb.transfer(1'b0, ADDR_THRESHOLD, '0, '0, 1'b1);
    if (transfer_completed("THRESHOLD in the first cycle after apb_presetn")) begin
      if (apb.read_data != THRESHOLD_DEFAULT || apb.error)
        fail($sformatf("THRESHOLD after apb_presetn: read 0x%08h", apb.read_data));
      if (apb.waits < 1) fail("THRESHOLD after apb_presetn: no wait state in the APB start-up");
    end
    check_counters("counters after apb_presetn");

    wait (cycle >= base + 2 * stimulus_lines / 3);
    open_threshold_window(1);
    write_threshold(scoreboard.meta[2], 4'b1111, 0, LOAD_WAITS_MAX, "THRESHOLD before apb_presetn");
    scoreboard.update_window(first_cycle_within(apb.done_time, CROSSING_CYCLES), MAX_CYCLES);
    assert_apb_reset(fall_time);
    scoreboard.update_window(first_cycle_within(apb.done_time, CROSSING_CYCLES), apb_reset_landed(fall_time));
    finish_apb_reset();

    check_counter(0, "counter in the first cycle after apb_presetn", 1, LOAD_WAITS_MAX, 1'b1);
    expect_read(ADDR_THRESHOLD, THRESHOLD_DEFAULT, '1, 0, "THRESHOLD after apb_presetn in a load");
    wait_status_clear(32'h3, "STATUS after apb_presetn");
    counter_traffic();
  endtask

  // Threshold switches in traffic, with one write that meets the load of
  // the one before
  task automatic threshold_traffic();
    int table_now = 0;
    int round = 0;

    while (cycle + 400 < base + stimulus_lines) begin
      repeat ($urandom_range(30, 12)) @(posedge apb_pclk);
      table_now = 1 - table_now;
      switch_threshold(table_now, 0, 1'b0, "threshold switch");
      if (round == 2) begin
        table_now = 1 - table_now;
        switch_threshold(table_now, 1, 1'b1, "threshold switch during a load");
      end
      check_counter(round % 3, "counter between switches");
      round++;
    end
  endtask

  // Core resets with THRESHOLD writes around the reload, then APB resets
  // alone. meta[2] makes every valid pilot select differential decoding and
  // meta[3] is the reset value, so each vector shows which one the core
  // used. Resets 0, 2, 4 and 6 get no write, and the reload alone must bring
  // back meta[2] for the first vector. At every other reset the bench writes
  // meta[3] while rst_n is low and meta[2] again at an offset in APB cycles
  // from the rise of rst_n. The offsets move that write from the reset,
  // past the reload, to the end of the start-up.
  localparam int RESTART_OFFSETS [8] = '{-2, 0, 1, 2, 3, 4, 5, 6};
  localparam int APB_RESET_SPACING = 140;

  task automatic restart_traffic();
    int apb_cycles = int'(apb_period / clk_period);
    int sweep = 0;
    int tail;
    realtime fall_time;

    if (reset_fall_lines.size() != 12 || reset_rise_lines.size() != 12)
      fail($sformatf("%s holds %0d core resets in traffic, 12 expected", case_name, reset_fall_lines.size()));

    foreach (reset_fall_lines[k]) begin
      int fall = reset_fall_lines[k];
      int rise = reset_rise_lines[k];
      if (k < 8 && k % 2 == 0) continue;

      wait (cycle >= base + fall + 1);
      scoreboard.add_window(base + fall + 1, base + fall + 1, 2'b11, 1);
      write_threshold(scoreboard.meta[3], 4'b1111, 0, LOAD_WAITS_MAX, "THRESHOLD reset value during rst_n");

      wait (cycle >= base + rise + RESTART_OFFSETS[sweep] * apb_cycles);
      switch_threshold(0, 0, 1'b0, $sformatf("THRESHOLD %0d APB cycles from the rise of rst_n",
                                             RESTART_OFFSETS[sweep]));
      sweep++;
    end

    // APB resets alone, each undoing meta[2] in the core
    tail = reset_rise_lines[reset_rise_lines.size() - 1] + START_UP_CYCLES + 80;
    for (int round = 0; round < 3; round++) begin
      wait (cycle >= base + tail + round * APB_RESET_SPACING);
      assert_apb_reset(fall_time);
      scoreboard.add_window(first_cycle_within(fall_time, CROSSING_CYCLES), apb_reset_landed(fall_time), 2'b11, 1);
      finish_apb_reset();
      expect_read(ADDR_THRESHOLD, THRESHOLD_DEFAULT, '1, LOAD_WAITS_MAX, "THRESHOLD after apb_presetn alone");
      repeat (4) @(posedge apb_pclk);
      switch_threshold(0, 0, 1'b0, "THRESHOLD after apb_presetn alone");
    end
  endtask

  // Watchdog
  initial begin
    #3ps;
    #((stimulus_lines + 20000) * clk_period * 1ns);
    $display("BENCH FAIL: watchdog expired in cycle %0d", cycle);
    $finish;
  end

  initial begin
    cycle = 0;
    base = -1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_release = 1'b0;
    idle_noise = 1'b1;
    eq_valid = 1'b0;
    eq_symbol_i = '0;
    eq_symbol_q = '0;
    fs_pilot_valid = 1'b0;
    fs_pilot_lane = '0;
    fs_pilot_quadrant = '0;
    scan_en = 1'b0;
    scan_in = '0;
    stimulus_lines = 0;

    #2ps;
    load_case();
    $display("test %s, case %s: %0d lines, %0d vectors, clk %.3f ns, apb_pclk offset %0d ps", test_name, case_name,
             stimulus_lines, scoreboard.vector_count, clk_period, apb_phase_ps);

    bring_up();
    start_stimulus();

    case (test_name)
      "workload", "linerate": ;
      "slips": counter_traffic();
      "registers": register_traffic();
      "reset_core": core_reset_traffic();
      "reset_apb": apb_reset_traffic();
      "thresholds": threshold_traffic();
      "restart": restart_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_stimulus_end();
    idle_noise = 1'b0;
    if (rst_n) begin
      wait_status_clear(32'h3, "end of traffic");
      check_counters("counters after traffic");
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    scoreboard.finish(cycle);

    $display("%0d vectors delivered, %0d of them as in expect_alt.hex alone, worst latency %0d cycles",
             scoreboard.delivered, scoreboard.delivered_alternative, scoreboard.worst_latency);
    if (test_name == "workload" && scoreboard.delivered > 0)
      $display("FIGURE symbols_per_cycle %.3f",
               64.0 * scoreboard.delivered / (scoreboard.last_delivery - scoreboard.first_delivery + 1));
    if (test_name == "linerate") $display("FIGURE latency_cycles %0d", scoreboard.worst_latency);

    if (scoreboard.errors > 0) $display("BENCH FAIL: %0d errors", scoreboard.errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
