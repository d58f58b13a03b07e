// ============================================================================
// probe_refusals.sv
// Slice refusals that hold the router, by cause
// ============================================================================

// Counts run with +probe while the bench's full-load generator is on. A
// refusal is judged from the state that set in_ready low a cycle earlier.
module probe_refusals
  import cls_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       in_ready,
  input logic [1:0] opcode_next,
  input logic       slot_valid_next,
  input logic       return_full_next,
  input logic       queue_full_next,
  input logic       return_full,
  input logic       credit_ok,
  input logic [1:0] queued,
  input logic       even,
  input logic       head_valid,
  input logic       head_issue,
  input logic [1:0] head_opcode,
  input logic       classify_page,
  input logic       loop_page_hit,
  input logic       init_busy
);

  logic [1:0] last_opcode_next;
  logic       last_slot_valid_next;
  logic       last_return_full_next;
  logic       last_queue_full_next;
  int         refusals [string];
  int         holds    [string];
  int         refused;

  function automatic void count(ref int table_of [string], input string key);
    if (table_of.exists(key))
      table_of[key]++;
    else
      table_of[key] = 1;
  endfunction

  always @(posedge clk) begin
    if (rst_n && $test$plusargs("probe") && $root.spurge_cls_tb.logging
        && $root.spurge_cls_tb.generate_left != 0) begin

      // queue head held in an issue cycle
      if (even && head_valid && !head_issue) begin
        string hold;
        if (init_busy)
          hold = "init";
        else if (classify_page)
          hold = "classify page";
        else if (loop_page_hit)
          hold = "loop page";
        else if (!credit_ok)
          hold = "no command credit";
        else
          hold = "other";
        if (head_opcode == OP_WRITE)
          hold = {hold, ", write"};
        else
          hold = {hold, ", read"};
        count(holds, hold);
      end

      // refusal with the router waiting
      if (in_valid && !in_ready) begin
        string cause;
        refused++;
        if (last_queue_full_next) begin
          cause = credit_ok ? "request queue full" : "request queue full, no command credit";
        end else if (!last_slot_valid_next && last_opcode_next != OP_INIT) begin
          cause = "no free staging slot";
        end else if (last_opcode_next == OP_WRITE && last_return_full_next) begin
          if (!return_full)
            cause = "return buffer full next, but not full";
          else if (|queued)
            cause = "return buffer full, one entry in the response queue";
          else
            cause = "return buffer full, neither entry in the response queue";
        end else begin
          cause = "other";
        end
        count(refusals, cause);
      end
    end

    last_opcode_next      = opcode_next;
    last_slot_valid_next  = slot_valid_next;
    last_return_full_next = return_full_next;
    last_queue_full_next  = queue_full_next;
  end

  final begin
    if ($test$plusargs("probe")) begin
      $display("REFUSED %m %0d", refused);
      foreach (refusals[cause])
        $display("REFUSAL %m %6d  %s", refusals[cause], cause);
      foreach (holds[cause])
        $display("HOLD %m %6d  %s", holds[cause], cause);
    end
  end

endmodule

bind cls_slice probe_refusals u_probe_refusals (
  .clk              (clk),
  .rst_n            (rst_n),
  .in_valid         (in_valid),
  .in_ready         (in_ready),
  .opcode_next      (u_request_queue.opcode_next),
  .slot_valid_next  (u_request_queue.slot_valid_next),
  .return_full_next (u_request_queue.return_full_next),
  .queue_full_next  (u_request_queue.count_next == u_request_queue.DEPTH),
  .return_full      (return_full),
  .credit_ok        (credit_ok),
  .queued           (u_return_buffer.queued),
  .even             (even),
  .head_valid       (head_valid),
  .head_issue       (head_issue),
  .head_opcode      (head_opcode),
  .classify_page    (u_pointer_lookup.classify_page),
  .loop_page_hit    (u_pointer_lookup.loop_page_hit),
  .init_busy        (u_pointer_lookup.init_busy)
);
