// ============================================================================
// cls_sram_row.sv
// Bitmap and staging SRAM wrapper, 64 x 256
// ============================================================================

module cls_sram_row (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]  address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // no access while scan shifts through the address and data registers
  logic chip_enable;

  assign chip_enable = enable & ~scan_en;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
