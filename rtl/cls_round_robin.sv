// ============================================================================
// cls_round_robin.sv
// One-hot arbiter, highest level first, least recently granted among equals
// ============================================================================

module cls_round_robin #(
  parameter int SOURCES  = 4,
  // refusals since its last grant after which a source counts as level 3
  parameter int PATIENCE = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SOURCES-1:0]      request,
  input  logic [SOURCES-1:0]      quiet,
  input  logic [SOURCES-1:0][1:0] level,
  input  logic                    room,
  output logic [SOURCES-1:0]      grant
);

  // Bit SOURCES * k + j of ahead is set when source j currently has priority
  // over source k. Keeping the masks in flops leaves one AND-OR level between
  // the request lines and the grant, which crosses the strip in one cycle.
  localparam int PRIORITY_BITS = SOURCES * SOURCES;
  localparam int COUNT_BITS    = $clog2(PATIENCE + 1);

  logic [PRIORITY_BITS-1:0] ahead;
  logic [PRIORITY_BITS-1:0] ahead_next;
  logic [PRIORITY_BITS-1:0] ahead_reset;

  // A source refused in the previous cycle stays a requester while its
  // quiet input is high, because it then holds the word that it offered.
  logic [SOURCES-1:0] refused;
  logic [SOURCES-1:0] offered;

  assign offered = request | (refused & quiet);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= '0;
    end else begin
      refused <= offered & ~grant;
    end
  end

  // Only the offers of the highest level compete. A source refused PATIENCE
  // times since its last grant counts as level 3, so that no source waits
  // without bound behind sources of a higher level.
  logic [SOURCES-1:0][COUNT_BITS-1:0] refusals;
  logic [SOURCES-1:0]                 starved;
  logic [SOURCES-1:0][1:0]            rank;
  logic [SOURCES-1:0][1:0]            level_held;

  // The levels come from registers in the slices, across the strip. They
  // are registered again here, a cycle late, so that the comparisons below
  // start from flops beside the arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_held <= '0;
    end else begin
      level_held <= level;
    end
  end

  for (genvar k = 0; k < SOURCES; k++) begin : g_level
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        refusals[k] <= '0;
        starved[k]  <= 1'b0;
      end else if (grant[k]) begin
        refusals[k] <= '0;
        starved[k]  <= 1'b0;
      end else if (room & offered[k] & ~starved[k]) begin
        refusals[k] <= refusals[k] + COUNT_BITS'(1);
        starved[k]  <= refusals[k] == COUNT_BITS'(PATIENCE - 1);
      end
    end

    assign rank[k] = starved[k] ? 2'd3 : level_held[k];
  end

  // Bit SOURCES * k + j of beaten is set when an offer of source j would
  // keep source k from its grant: j ranks above k, or ranks equal and is
  // ahead of it. It depends on the levels and flops alone, so the offers
  // still pass one AND-OR level on their way to the grant. A source is
  // granted when no offer beats it, which is when it ranks highest among
  // the offers and no offer of that rank is ahead of it.
  logic [PRIORITY_BITS-1:0] beaten;

  for (genvar k = 0; k < SOURCES; k++) begin : g_beaten
    for (genvar j = 0; j < SOURCES; j++) begin : g_bit
      // the self bit of ahead is always clear
      assign beaten[SOURCES*k+j] = (rank[j] > rank[k])
                                 | ((rank[j] == rank[k]) & ahead[SOURCES*k+j]);
    end
  end

  // Grant
  for (genvar k = 0; k < SOURCES; k++) begin : g_grant
    assign grant[k] = room & offered[k] & ~|(offered & beaten[SOURCES*k +: SOURCES]);
  end

  // The granted source drops behind every other, and the others keep their
  // order. A slice's offer can lapse for a cycle while it offers a word of
  // the other kind, and a rotation past the granted source could then leave
  // it behind sources that were granted after it.
  for (genvar k = 0; k < SOURCES; k++) begin : g_mask
    for (genvar j = 0; j < SOURCES; j++) begin : g_bit
      assign ahead_reset[SOURCES*k+j] = (j < k);
      if (j == k) begin : g_self
        assign ahead_next[SOURCES*k+j] = 1'b0;
      end else begin : g_other
        assign ahead_next[SOURCES*k+j] = grant[k] | (~grant[j] & ahead[SOURCES*k+j]);
      end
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
