// Simulation model of the kit's 64x256 single-port SRAM

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic [255:0] unknown;

  // The output is only good after a read edge. After any other edge it goes
  // to X, or in a two-state simulator to a twisted shift of the old word,
  // which never equals it, so that a design which samples an idle SRAM fails.
  assign unknown = 'x;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {rd_out[254:0], ~rd_out[255]} ^ unknown;
    end
  end

endmodule
