// ============================================================================
// cls_port_request.sv
// Request port register and ready flop
// ============================================================================

module cls_port_request
  import cls_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reset_async_n,
  input  logic                      scan_en,

  // pins
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [DATA_BITS-1:0]      req_data,
  input  logic [LINE_ADDR_BITS-1:0] req_addr,
  input  logic [1:0]                req_class,
  input  logic [1:0]                req_opcode,
  input  logic [TAG_BITS-1:0]       req_tag,

  // router side
  input  logic                      ready_next,
  output logic                      accepting,
  output logic                      arrived,
  output logic [DATA_BITS-1:0]      data,
  output logic [LINE_ADDR_BITS-1:0] address,
  output logic [1:0]                size_class,
  output logic [1:0]                opcode,
  output logic [TAG_BITS-1:0]       tag
);

  logic valid_pin;
  logic ready;
  logic ready_was;
  logic request_clk;

  // Valid and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      ready     <= 1'b0;
      ready_was <= 1'b0;
    end else begin
      valid_pin <= req_valid;
      ready     <= ready_next;
      ready_was <= ready;
    end
  end

  assign arrived   = valid_pin & ready_was;
  assign accepting = ready;

  // The synchronous reset reaches the ready flop two cycles after rst_n
  // falls, so the pin is also cleared straight from the reset synchronizer.
  assign req_ready = ready & reset_async_n;

  // Request fields, clocked only on a transfer
  cls_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((req_valid & ready) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    data       <= req_data;
    address    <= req_addr;
    size_class <= req_class;
    opcode     <= req_opcode;
    tag        <= req_tag;
  end

endmodule
