// ============================================================================
// sram_enable_damage.sv
// A leaf bitmap enabled for four idle cycles
// ============================================================================

module sram_enable_damage;

  initial begin
    #80000;
    @(posedge sram_enable_probe.clk);
    force sram_enable_probe.bench.dut.u_slice2.u_page_loop.u_leaf.chip_enable = 1'b1;
    repeat (4) @(posedge sram_enable_probe.clk);
    release sram_enable_probe.bench.dut.u_slice2.u_page_loop.u_leaf.chip_enable;
  end

endmodule
