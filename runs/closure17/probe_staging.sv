// ============================================================================
// probe_staging.sv
// Staging port, returns and output word of a slice stream
// ============================================================================

// Counts run with +probe while the bench's random-order stream to one slice
// is on. Only the slice that receives the stream sees requests, so the other
// slices' counts stay near zero.
module probe_staging
  import cls_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       even,
  input logic       head_valid,
  input logic       head_issue,
  input logic       credit_ok,
  input logic       stage_write,
  input logic       drain_write,
  input logic       spare_drain,
  input logic [1:0] forced_drain,
  input logic       fetch,
  input logic       fetch_command,
  input logic       ret_valid,
  input logic       push_return,
  input logic       cmd_grant,
  input logic       rsp_grant,
  input logic [1:0] command_count,
  input logic [1:0] response_count
);

  int counts [string];

  function automatic void count(input string key);
    if (counts.exists(key))
      counts[key]++;
    else
      counts[key] = 1;
  endfunction

  always @(posedge clk) begin
    if (rst_n && $test$plusargs("probe") && $root.spurge_cls_tb.logging
        && $root.spurge_cls_tb.generate_left != 0
        && $root.spurge_cls_tb.generator == $root.spurge_cls_tb.GEN_SLICE_RANDOM_ORDER) begin
      count("cycles");

      // issue cycles lost at the queue head
      if (even && head_valid && !head_issue)
        count(credit_ok ? "head held, other" : "head held, no command credit");

      // staging port
      if (stage_write)
        count("port: request write");
      else if (drain_write && |forced_drain)
        count("port: forced return drain");
      else if (drain_write && spare_drain)
        count("port: early return drain");
      else if (fetch && fetch_command)
        count("port: write command read");
      else if (fetch)
        count("port: response read");
      else
        count("port: idle");

      // read returns
      if (ret_valid)
        count("returns: arrived");
      if (push_return)
        count("returns: straight to the response queue");

      // output word
      if (cmd_grant && rsp_grant)
        count("word: command and response");
      else if (cmd_grant || rsp_grant)
        count("word: one word");
      else if (command_count != 2'd0 || response_count != 2'd0)
        count("word: idle with a word queued");
    end
  end

  final begin
    if ($test$plusargs("probe") && counts.exists("cycles")) begin
      foreach (counts[key])
        $display("PROBE %m %6d  %s", counts[key], key);
    end
  end

endmodule

bind cls_slice probe_staging u_probe_staging (
  .clk            (clk),
  .rst_n          (rst_n),
  .even           (even),
  .head_valid     (head_valid),
  .head_issue     (head_issue),
  .credit_ok      (credit_ok),
  .stage_write    (stage_write),
  .drain_write    (drain_write),
  .spare_drain    (spare_drain),
  .forced_drain   (u_return_buffer.forced_drain),
  .fetch          (fetch),
  .fetch_command  (u_output_stage.fetch_command),
  .ret_valid      (ret_valid),
  .push_return    (u_output_stage.push_return),
  .cmd_grant      (cmd_grant),
  .rsp_grant      (rsp_grant),
  .command_count  (u_output_stage.command_count),
  .response_count (u_output_stage.response_count)
);
