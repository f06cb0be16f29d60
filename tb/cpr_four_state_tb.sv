// Four-state run of the top: no control output unknown once the resets have acted
module cpr_four_state_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_SLIP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_MISSING_COUNT = 12'h014;
  localparam logic [11:0] ADDR_AMBIGUOUS_COUNT = 12'h018;
  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h0000_1188;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int MAX_LINES = 8192;
  localparam string DEFAULT_CASE = "tests/cases/workload";
  localparam int DEFAULT_LINES = 1000;
  localparam int START_UP_CYCLES = 72;
  localparam int DRAIN_CYCLES = 40;
  localparam int APB_RESET_CYCLES = 4;
  localparam int REPORTED_ERRORS = 20;

  // The outputs are known from these rising edges on, counted from the
  // first edge that samples the reset low. In the core the reset passes two
  // synchronizer stages, the root and the unit register before it clears the
  // output registers, and in the APB domain the synchronizer and the root.
  localparam int CORE_RESET_EDGES = 5;
  localparam int APB_RESET_EDGES = 4;

  // The last 18 accepted vectors stay in the pipeline when the traffic stops.
  // A core reset in traffic loses those in flight, so after one only some
  // delivery is asked for.
  localparam int VECTORS_INSIDE = 18;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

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
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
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

  // Clocks
  always #(CLK_PERIOD_NS * 0.5ns) clk = ~clk;
  always #(APB_PERIOD_NS * 0.5ns) apb_pclk = ~apb_pclk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    if (errors < REPORTED_ERRORS) $display("cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Edges since each reset was first sampled low
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) core_reset_seen = 1'b1;
    if (core_reset_seen) core_reset_edges++;
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn) apb_reset_seen = 1'b1;
    if (apb_reset_seen) apb_reset_edges++;
  end

  // Output checks
  int delivered = 0;

  always @(negedge clk) begin
    if (core_reset_edges >= CORE_RESET_EDGES) begin
      if ($isunknown(fec_valid)) fail("fec_valid unknown");
      if ($isunknown(fec_slip_likelihood)) fail($sformatf("fec_slip_likelihood %b", fec_slip_likelihood));
      if ($isunknown(fec_differential)) fail("fec_differential unknown");
      if ($isunknown(fec_pilot)) fail("fec_pilot unknown");
      if ($isunknown(fec_slip)) fail("fec_slip unknown");
      if (fec_valid === 1'b1) begin
        delivered++;
        if ($isunknown(fec_symbol_i)) fail("fec_symbol_i unknown with fec_valid");
        if ($isunknown(fec_symbol_q)) fail("fec_symbol_q unknown with fec_valid");
        if ($isunknown(fec_quadrant)) fail("fec_quadrant unknown with fec_valid");
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_reset_edges >= APB_RESET_EDGES) begin
      if ($isunknown(apb_pready)) fail("apb_pready unknown");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) fail($sformatf("apb_prdata %h with apb_pready", apb_prdata));
    end
  end

  // Traffic
  // Line c of the case is driven in cycle c. eq_valid stays low while the
  // bench holds rst_n low, whatever the case says.
  logic [1035:0] stimulus [MAX_LINES];
  int            lines;
  int            accepted = 0;
  int            resets_in_traffic = 0;

  task automatic drive_lines();
    int running_from = MAX_LINES;

    for (int line = 0; line < lines; line++) begin
      @(negedge clk);
      rst_n = stimulus[line][1034];
      eq_valid = rst_n && stimulus[line][1033];
      fs_pilot_valid = stimulus[line][1032];
      fs_pilot_lane = stimulus[line][1031:1026];
      fs_pilot_quadrant = stimulus[line][1025:1024];
      eq_symbol_q = stimulus[line][1023:512];
      eq_symbol_i = stimulus[line][511:0];
      if (!rst_n && running_from < MAX_LINES) resets_in_traffic++;
      if (!rst_n) running_from = MAX_LINES;
      else if (running_from == MAX_LINES) running_from = line + START_UP_CYCLES;
      if (eq_valid && line >= running_from) accepted++;
    end
    @(negedge clk);
    eq_valid = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  // APB accesses of every kind until the traffic ends, with the default
  // threshold written back once
  bit traffic_done = 1'b0;
  int transfers = 0;

  task automatic apb_traffic();
    logic [11:0] addresses [6] = '{ADDR_ID, ADDR_STATUS, ADDR_THRESHOLD, ADDR_SLIP_COUNT, ADDR_MISSING_COUNT,
                                   ADDR_AMBIGUOUS_COUNT};

    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    #1ns;
    apb_presetn = 1'b1;
    while (!traffic_done) begin
      if (transfers == 8) apb.transfer(1'b1, ADDR_THRESHOLD, THRESHOLD_DEFAULT, 4'b1111, 1'b0);
      else apb.transfer(1'b0, addresses[transfers % 6], '0, '0, 1'b0);
      if (apb.timed_out) fail("APB transfer timed out");
      transfers++;
    end
  endtask

  initial begin
    string case_dir;

    if (!$value$plusargs("case=%s", case_dir)) case_dir = DEFAULT_CASE;
    if (!$value$plusargs("lines=%d", lines)) lines = DEFAULT_LINES;
    $readmemh({case_dir, "/stim.hex"}, stimulus);
    if ($isunknown(stimulus[lines - 1])) $fatal(1, "FOUR-STATE FAIL: %s holds fewer than %0d lines", case_dir, lines);

    eq_valid = 1'b0;
    eq_symbol_i = stimulus[0][511:0];
    eq_symbol_q = stimulus[0][1023:512];
    fs_pilot_valid = 1'b0;
    fs_pilot_lane = '0;
    fs_pilot_quadrant = '0;

    fork
      apb_traffic();
      begin
        drive_lines();
        traffic_done = 1'b1;
      end
    join

    $display("%0d lines of %s, %0d vectors accepted, %0d delivered, %0d APB transfers", lines, case_dir, accepted,
             delivered, transfers);
    if (accepted <= VECTORS_INSIDE || delivered == 0) fail("no vector got through");
    else if (resets_in_traffic == 0 && delivered != accepted - VECTORS_INSIDE)
      fail($sformatf("%0d vectors delivered, expected %0d", delivered, accepted - VECTORS_INSIDE));

    if (errors > 0) $error("FOUR-STATE FAIL: %0d errors", errors);
    else $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
