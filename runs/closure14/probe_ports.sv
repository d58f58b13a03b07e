// ============================================================================
// probe_ports.sv
// Port grants and slice offers, traced in a window
// ============================================================================

package probe_window;

  longint from_ns = 0;
  longint to_ns   = 64'h7fffffffffffffff;
  bit     read    = 1'b0;

  // +probe, between +probe_from and +probe_to (ns)
  function automatic bit open_now();
    if (!read) begin
      void'($value$plusargs("probe_from=%d", from_ns));
      void'($value$plusargs("probe_to=%d", to_ns));
      read = 1'b1;
    end
    return $test$plusargs("probe") && $time >= from_ns && $time < to_ns;
  endfunction

endpackage

module probe_arbiters (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] response_request,
  input logic [3:0] command_request,
  input logic [3:0] response_choice,
  input logic [3:0] command_choice,
  input logic       own_taken,
  input logic       request_ready
);

  always @(posedge clk) begin
    if (rst_n && probe_window::open_now()) begin
      $display("PORTS %0d response_request %b command_request %b response_grant %b command_grant %b own %0d req_ready %0d",
               $time, response_request, command_request, response_choice, command_choice, own_taken, request_ready);
    end
  end

endmodule

module probe_offers (
  input logic       clk,
  input logic       rst_n,
  input logic       cmd_offer,
  input logic       rsp_offer,
  input logic       offered_write,
  input logic [1:0] command_count,
  input logic [1:0] response_count,
  input logic       command_valid,
  input logic       command_write,
  input logic       head_fetched
);

  always @(posedge clk) begin
    if (rst_n && probe_window::open_now()) begin
      $display("OFFER %m %0d command %s response %0d commands %0d responses %0d next %s",
               $time, cmd_offer ? (offered_write ? "write" : "read") : "none", rsp_offer,
               command_count, response_count,
               command_valid ? (command_write ? (head_fetched ? "write_fetched" : "write") : "read") : "none");
    end
  end

endmodule

module probe_refusals (
  input logic       clk,
  input logic       rst_n,
  input logic       in_ready,
  input logic [1:0] opcode,
  input logic       slot_valid,
  input logic       return_full,
  input logic [2:0] count,
  input logic       credit_ok
);

  always @(posedge clk) begin
    if (rst_n && probe_window::open_now() && !in_ready) begin
      $display("REFUSE %m %0d write %0d slot %0d return_full %0d queue %0d credit %0d",
               $time, opcode == 2'd1, slot_valid, return_full, count, credit_ok);
    end
  end

endmodule

bind spurge_cls probe_arbiters u_probe_arbiters (
  .clk              (clk),
  .rst_n            (rst_n),
  .response_request (slice_rsp_req),
  .command_request  (slice_cmd_req),
  .response_choice  (slice_rsp_choice),
  .command_choice   (slice_cmd_choice),
  .own_taken        (own_taken),
  .request_ready    (req_ready)
);

bind cls_output_stage probe_offers u_probe_offers (
  .clk            (clk),
  .rst_n          (rst_n),
  .cmd_offer      (cmd_offer),
  .rsp_offer      (rsp_offer),
  .offered_write  (offered_write),
  .command_count  (command_count),
  .response_count (response_count),
  .command_valid  (command_valid),
  .command_write  (command_write),
  .head_fetched   (head_fetched)
);

bind cls_slice probe_refusals u_probe_refusals (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_ready    (in_ready),
  .opcode      (u_request_queue.input_opcode),
  .slot_valid  (u_request_queue.slot_valid),
  .return_full (u_request_queue.return_full),
  .count       (u_request_queue.count),
  .credit_ok   (credit_ok)
);
