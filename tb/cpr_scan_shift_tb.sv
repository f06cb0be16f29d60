// Scan shift through every chain of a netlist
module cpr_scan_shift_tb;

  parameter int CHAINS = 2;

  // Bits compared at each scan_out once its chain is full
  localparam int CHECKED_BITS = 256;
  localparam int REPORTED_MISMATCHES = 10;
  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b1;
  logic              apb_pclk = 1'b1;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk     (clk),
    .apb_pclk(apb_pclk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift rate, in phase. They start high, so that the
  // first edge is a falling one and no edge shifts before the first bit.
  always #(PERIOD_NS * 0.5ns) clk = ~clk;
  always #(PERIOD_NS * 0.5ns) apb_pclk = ~apb_pclk;

  // Chain table: inversion in bit 28, length below it
  logic [31:0] chain_table [CHAINS];
  int          length [CHAINS];
  logic        inversion [CHAINS];
  int          longest;

  // Sent bits and pattern state of each chain
  bit          sent [CHAINS][$];
  logic [30:0] pattern [CHAINS];
  int          mismatches [CHAINS];
  int          errors;

  // PRBS31, one step
  function automatic logic [30:0] next_pattern(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  task automatic load_table();
    string table_file;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN FAIL: no +chains= table");
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) begin
        $fatal(1, "SCAN FAIL: %s has no entry for chain %0d", table_file, chain);
      end
      length[chain] = int'(chain_table[chain][27:0]);
      inversion[chain] = chain_table[chain][28];
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // Shift and compare
  // scan_out is sampled and scan_in driven at each falling edge. A bit driven
  // at falling edge m leaves a chain of n flops at falling edge m + n.
  task automatic shift();
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = cycle - length[chain];

        if (position >= 0 && position < CHECKED_BITS) begin
          logic expected = sent[chain][position] ^ inversion[chain];

          if (scan_out[chain] !== expected) begin
            if (errors < REPORTED_MISMATCHES) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
            errors++;
          end
        end

        pattern[chain] = next_pattern(pattern[chain]);
        sent[chain].push_back(pattern[chain][0]);
        scan_in[chain] = pattern[chain][0];
      end
    end
  endtask

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 31'h2b5d_9c3a + 31'(chain);
      mismatches[chain] = 0;
    end

    load_table();
    $display("%0d chains, the longest %0d flops, %0d bits compared at each output", CHAINS, longest, CHECKED_BITS);
    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d mismatches", chain, length[chain],
               inversion[chain] ? "inverting" : "not inverting", mismatches[chain]);
    end
    if (errors > 0) begin
      $error("SCAN FAIL: %0d mismatches", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
