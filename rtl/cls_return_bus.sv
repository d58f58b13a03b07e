// ============================================================================
// cls_return_bus.sv
// Read return port register and broadcast to the slices
// ============================================================================

module cls_return_bus
  import cls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // pins
  input  logic                 mret_valid,
  input  logic [DATA_BITS-1:0] mret_data,
  input  logic [TAG_BITS-1:0]  mret_tag,

  // broadcast
  output logic [3:0]           ret_valid,
  output logic [SLOT_BITS-1:0] ret_slot,
  output logic [DATA_BITS-1:0] ret_data
);

  logic                 return_valid;
  logic [DATA_BITS-1:0] return_data;
  logic [TAG_BITS-1:0]  return_tag;
  logic                 return_clk;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= mret_valid;
    end
  end

  // The valid pin drives the gate enable so that an idle port holds its
  // 520 data flops without clocking them.
  cls_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (mret_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= mret_data;
    return_tag  <= mret_tag;
  end

  // Broadcast
  logic [1:0] return_slice;

  assign return_slice = return_tag[TAG_BITS-1 -: 2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ret_valid[k] = return_valid & (return_slice == 2'(k));
    end
  end

  assign ret_slot = return_tag[SLOT_BITS-1:0];
  assign ret_data = return_data;

endmodule
