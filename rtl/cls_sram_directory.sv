// ============================================================================
// cls_sram_directory.sv
// Page directory SRAM wrapper, 256 x 34
// ============================================================================

module cls_sram_directory (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  // no access while scan shifts through the address and data registers
  logic chip_enable;

  assign chip_enable = enable & ~scan_en;

  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
