// ============================================================================
// cls_rsp_arbiter.sv
// Response arbiter over four slices and the router
// ============================================================================

module cls_rsp_arbiter
  import cls_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          slice_request,
  input  logic [3:0]          slice_quiet,
  input  logic [3:0][1:0]     slice_pressure,
  input  logic                own_valid,
  input  logic [TAG_BITS-1:0] own_tag,
  input  logic [1:0]          own_status,
  input  logic                room,

  output logic [3:0]          slice_grant,
  output logic                own_taken,
  output logic                word_granted,

  // class, tag and status of a granted own response, zero otherwise
  output logic [TAG_BITS+3:0] own_fields
);

  logic [4:0]          grant;
  logic                own_selected;
  logic [TAG_BITS-1:0] own_tag_q;
  logic [1:0]          own_status_q;

  cls_round_robin #(
    .SOURCES (5)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ({own_valid, slice_request}),
    .quiet   ({1'b0, slice_quiet}),
    // the router's own responses stop acceptance while they wait
    .level   ({2'd3, slice_pressure}),
    .room    (room),
    .grant   (grant)
  );

  assign slice_grant  = grant[3:0];
  assign own_taken    = grant[4];
  assign word_granted = |grant;

  // Own response word, driven two cycles after its grant like a slice's
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_selected <= 1'b0;
      own_tag_q    <= '0;
      own_status_q <= '0;
      own_fields   <= '0;
    end else begin
      own_selected <= own_taken;
      if (own_taken) begin
        own_tag_q    <= own_tag;
        own_status_q <= own_status;
      end
      own_fields <= own_selected ? {2'b00, own_tag_q, own_status_q} : '0;
    end
  end

endmodule
