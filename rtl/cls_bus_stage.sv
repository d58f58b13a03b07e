// ============================================================================
// cls_bus_stage.sv
// One stage of a strip bus chain
// ============================================================================

module cls_bus_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             grant,
  input  logic [WIDTH-1:0] word,
  input  logic [WIDTH-1:0] upstream,
  output logic [WIDTH-1:0] downstream
);

  // Each stage keeps its own copy of the registered grant, placed under its
  // slice, so the select does not cross the strip in the data cycle.
  logic selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else begin
      selected <= grant;
    end
  end

  assign downstream = upstream | (word & {WIDTH{selected}});

endmodule
