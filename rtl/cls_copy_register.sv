// ============================================================================
// cls_copy_register.sv
// One copy of a register with a fanout of its own
// ============================================================================

// Synthesis merges registers that share their input, and a keep attribute on
// the register does not survive read_slang. Each copy is therefore a level of
// hierarchy of its own, which flatten leaves in place.
(* keep_hierarchy *)
module cls_copy_register (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
