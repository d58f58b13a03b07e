// ============================================================================
// probe_waits.sv
// Response waits by path, from slot take to release
// ============================================================================

module probe_waits (
  input logic       clk,
  input logic       rst_n,
  input logic       take,
  input logic [5:0] slot_next,
  input logic       released,
  input logic [5:0] released_slot,
  input logic       zero_taken,
  input logic [5:0] zero_slot,
  input logic       staged_taken,
  input logic [5:0] staged_slot
);

  localparam real CYCLE_NS = 1.176;

  real    taken_at  [64];
  real    queued_at [64];
  string  path      [64];
  real    now;
  int     slot;
  int     shown = 600;

  initial begin
    void'($value$plusargs("probe_wait=%d", shown));
  end

  always @(posedge clk) begin
    if (rst_n && $test$plusargs("probe")) begin
      now = $realtime;
      if (zero_taken) begin
        path[zero_slot]      = "zero";
        queued_at[zero_slot] = now;
      end
      if (staged_taken) begin
        path[staged_slot]      = "staged";
        queued_at[staged_slot] = now;
      end
      if (released) begin
        slot = released_slot;
        if (path[slot] == "") begin
          path[slot]      = "return";
          queued_at[slot] = now;
        end
        if ((now - taken_at[slot]) / CYCLE_NS > real'(shown)) begin
          $display("WAIT %m %0.0f path %s total %0.0f queued_after %0.0f", now, path[slot],
                   (now - taken_at[slot]) / CYCLE_NS, (queued_at[slot] - taken_at[slot]) / CYCLE_NS);
        end
        path[slot] = "";
      end
      if (take) begin
        taken_at[slot_next] = now;
      end
    end
  end

endmodule

bind cls_slot_table probe_waits u_probe_waits (
  .clk           (clk),
  .rst_n         (rst_n),
  .take          (take),
  .slot_next     (slot_next),
  .released      (released),
  .released_slot (released_slot),
  .zero_taken    (zero_taken),
  .zero_slot     (zero_slot),
  .staged_taken  (staged_taken),
  .staged_slot   (staged_slot)
);
