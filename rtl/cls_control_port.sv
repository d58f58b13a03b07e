// ============================================================================
// cls_control_port.sv
// Control port handshake and clock-domain crossing
// ============================================================================

module cls_control_port
  import cls_pkg::*;
(
  input  logic                     ctl_clk,
  input  logic                     ctl_reset_n,
  input  logic                     clk,
  input  logic                     core_reset_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,

  // pins on ctl_clk
  input  logic                     ctl_req,
  output logic                     ctl_ack,
  input  logic                     ctl_write,
  input  logic [CTL_ADDR_BITS-1:0] ctl_addr,
  input  logic [BASE_BITS-1:0]     ctl_wdata,
  output logic [CTL_DATA_BITS-1:0] ctl_rdata,

  // access towards the core, held while the request is high
  output logic                     request_sync,
  output logic                     access_write,
  output logic [CTL_ADDR_BITS-1:0] access_address,
  output logic [BASE_BITS-1:0]     access_data,
  output logic                     reset_seen_sync,

  // completion from the core
  input  logic                     done,
  input  logic [CTL_DATA_BITS-1:0] read_data,
  input  logic                     clear_reset_seen
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic request;
  logic access_clk;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= ctl_req;
    end
  end

  // Address and data are taken while no access is open, so they stay frozen
  // from the edge that takes the request until the request falls.
  cls_clock_gate u_access_gate (
    .clk         (ctl_clk),
    .enable      (~request | ~ctl_reset_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= ctl_write;
    access_address <= ctl_addr;
    access_data    <= ctl_wdata;
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic done_sync;
  logic core_running;
  logic reset_seen;

  // The core-side synchronizers have no reset, so that the core sees an
  // access that stayed open through its own reset.
  cls_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  cls_sync u_reset_seen_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (reset_seen),
    .sync_out (reset_seen_sync)
  );

  cls_sync u_done_sync (
    .clk      (ctl_clk),
    .rst_n    (ctl_reset_n),
    .async_in (done),
    .sync_out (done_sync)
  );

  // The core reset clears core_running at once, so that no acknowledge
  // rises from the edge after its fall. A completion that the reset
  // withdraws is still seen in done_sync for up to two edges.
  cls_reset_sync u_core_running_sync (
    .clk       (ctl_clk),
    .arst_n    (core_reset_n),
    .scan_mode (scan_mode),
    .rst_n     (core_running)
  );

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------

  // An access is acknowledged once. A second completion for the same request,
  // which a core reset during the release phase can cause, is ignored.
  logic acknowledge;
  logic acknowledged;
  logic ack_rise;
  logic rdata_clk;

  assign ack_rise = request & done_sync & core_running & ~acknowledge & ~acknowledged;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      acknowledge  <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      acknowledge  <= acknowledge ? done_sync : ack_rise;
      acknowledged <= request & (acknowledged | ack_rise);
    end
  end

  // The reset synchronizer clears the pin as soon as ctl_rst_n falls,
  // ahead of the flop's synchronous reset.
  assign ctl_ack = acknowledge & ctl_reset_n;

  cls_clock_gate u_rdata_gate (
    .clk         (ctl_clk),
    .enable      (ack_rise | ~ctl_reset_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!ctl_reset_n) begin
      ctl_rdata <= '0;
    end else begin
      ctl_rdata <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Core reset status
  // --------------------------------------------------------------------------

  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n || !core_running) begin
      reset_seen <= 1'b1;
    end else if (ack_rise && clear_reset_seen) begin
      reset_seen <= 1'b0;
    end
  end

endmodule
