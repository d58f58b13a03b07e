// ============================================================================
// cls_round_robin.sv
// One-hot round-robin arbiter with registered priority masks
// ============================================================================

module cls_round_robin #(
  parameter int SOURCES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES-1:0] request,
  input  logic               room,
  output logic [SOURCES-1:0] grant
);

  // Bit SOURCES * k + j of ahead is set when source j currently has priority
  // over source k. Keeping the masks in flops leaves one AND-OR level between
  // the request lines and the grant, which crosses the strip in one cycle.
  localparam int PRIORITY_BITS = SOURCES * SOURCES;

  logic [PRIORITY_BITS-1:0] ahead;
  logic [PRIORITY_BITS-1:0] ahead_next;
  logic [PRIORITY_BITS-1:0] ahead_reset;

  // Grant
  for (genvar k = 0; k < SOURCES; k++) begin : g_grant
    assign grant[k] = room & request[k] & ~|(request & ahead[SOURCES*k +: SOURCES]);
  end

  // Rotation past the granted source
  for (genvar k = 0; k < SOURCES; k++) begin : g_mask
    for (genvar j = 0; j < SOURCES; j++) begin : g_bit
      logic [SOURCES-1:0] passes;

      for (genvar i = 0; i < SOURCES; i++) begin : g_source
        // after a grant to i the order starts at i + 1
        if ((j - i - 1 + 2 * SOURCES) % SOURCES < (k - i - 1 + 2 * SOURCES) % SOURCES) begin : g_ahead
          assign passes[i] = grant[i];
        end else begin : g_behind
          assign passes[i] = 1'b0;
        end
      end

      assign ahead_reset[SOURCES*k+j] = (j < k);
      assign ahead_next[SOURCES*k+j]  = |passes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= ahead_reset;
    end else if (|grant) begin
      ahead <= ahead_next;
    end
  end

endmodule
