// ============================================================================
// cls_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module cls_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan patterns drive the reset straight from the pin
  assign rst_n = scan_mode ? arst_n : stage2;

endmodule
