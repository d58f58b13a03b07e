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

  // Each stage keeps its own copies of the registered grant, placed under its
  // slice, so the select does not cross the strip in the data cycle. One copy
  // drives at most 64 bits.
  localparam int COPIES = (WIDTH + 63) / 64;

  logic [COPIES-1:0] selected;

  for (genvar i = 0; i < COPIES; i++) begin : g_select
    localparam int LOW  = 64 * i;
    localparam int HIGH = (64 * i + 63 < WIDTH) ? 64 * i + 63 : WIDTH - 1;

    cls_copy_register u_copy (
      .clk (clk),
      .d   (grant & rst_n),
      .q   (selected[i])
    );

    assign downstream[HIGH:LOW] = upstream[HIGH:LOW]
                                | (word[HIGH:LOW] & {(HIGH - LOW + 1){selected[i]}});
  end

endmodule
