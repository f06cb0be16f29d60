// Wrapper of one 64x256 delay-line SRAM

module cpr_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Hold the macro idle in scan shift, where its clock gate is forced open
  logic sram_enable;

  assign sram_enable = chip_enable & ~scan_en;

  fakeram7_64x256 u_ram (
    .clk    (clk),
    .ce_in  (sram_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
