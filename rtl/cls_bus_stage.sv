// ============================================================================
// cls_bus_stage.sv
// One stage of a strip bus chain
// ============================================================================

module cls_bus_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             arst_n,
  input  logic             scan_mode,
  input  logic             reset_sync_n,
  input  logic             scan_en,
  input  logic             grant,
  output logic             granted,
  input  logic [WIDTH-1:0] word,
  input  logic [WIDTH-1:0] upstream,
  output logic [WIDTH-1:0] downstream
);

  // Each stage keeps its own copies of the registered grant, placed under its
  // slice, and captures its slice's word there in the cycle after the grant.
  // Only the captured words cross the strip, in the next cycle, so neither
  // the select nor the slice's output delay shares that cycle. One copy and
  // one gate serve at most 64 bits.
  localparam int COPIES = (WIDTH + 63) / 64;

  // The stage's own copy of the core reset stands beside its gates, so that
  // no gate enable waits for the strip's copy.
  logic rst_n;

  cls_reset_copy u_reset (
    .clk       (clk),
    .arst_n    (arst_n),
    .scan_mode (scan_mode),
    .d         (reset_sync_n),
    .q         (rst_n)
  );

  // The slice gets a copy of its own, beside its pins, so that the arbiter
  // and the slice's use of the grant fall in different cycles.
  cls_copy_register u_slice_copy (
    .clk (clk),
    .d   (grant & rst_n),
    .q   (granted)
  );

  for (genvar i = 0; i < COPIES; i++) begin : g_select
    localparam int LOW  = 64 * i;
    localparam int HIGH = (64 * i + 63 < WIDTH) ? 64 * i + 63 : WIDTH - 1;

    logic                selected;
    logic                held;
    logic                captured_clk;
    logic [HIGH:LOW]     captured;

    cls_copy_register u_copy (
      .clk (clk),
      .d   (grant & rst_n),
      .q   (selected)
    );

    cls_copy_register u_held (
      .clk (clk),
      .d   (selected & rst_n),
      .q   (held)
    );

    // The gate stays open for the cycle after a word, which clears it, so
    // that an idle stage adds zeros to the chain.
    cls_clock_gate u_gate (
      .clk         (clk),
      .enable      (selected | held | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (captured_clk)
    );

    always_ff @(posedge captured_clk) begin
      captured <= word[HIGH:LOW] & {(HIGH - LOW + 1){selected & rst_n}};
    end

    assign downstream[HIGH:LOW] = upstream[HIGH:LOW] | captured;

    // Checks
    always @(posedge clk) begin
      if (rst_n) begin
        // a stage that holds no word puts only zeros on the chain
        assert (held || captured == '0);
      end
    end
  end

endmodule
