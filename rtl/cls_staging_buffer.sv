// ============================================================================
// cls_staging_buffer.sv
// Staging buffer of 64 line slots in two halves
// ============================================================================

module cls_staging_buffer
  import cls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // request data in S0
  input  logic                 request_write,
  input  logic [SLOT_BITS-1:0] request_slot,
  input  logic [DATA_BITS-1:0] request_data,

  // read return from the return buffer
  input  logic                 return_write,
  input  logic [SLOT_BITS-1:0] return_slot,
  input  logic [DATA_BITS-1:0] return_data,

  // read for the output stage, captured in the next cycle
  input  logic                 fetch,
  input  logic [SLOT_BITS-1:0] fetch_slot,
  input  logic                 fetch_capture,
  output logic [DATA_BITS-1:0] read_data
);

  localparam int HALF = DATA_BITS / 2;

  logic                 enable;
  logic                 write;
  logic [SLOT_BITS-1:0] address;
  logic [DATA_BITS-1:0] write_data;

  assign write      = request_write | return_write;
  assign enable     = write | fetch;
  assign address    = request_write ? request_slot : (return_write ? return_slot : fetch_slot);
  assign write_data = request_write ? request_data : return_data;

  cls_sram_row u_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[HALF-1:0]),
    .read_data  (read_data[HALF-1:0])
  );

  cls_sram_row u_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[DATA_BITS-1:HALF]),
    .read_data  (read_data[DATA_BITS-1:HALF])
  );

  // one access a cycle, and every read is captured by the output stage
  logic fetch_last;

  always @(posedge clk) begin
    fetch_last <= fetch;
    if (rst_n) begin
      assert (!(request_write && return_write) && !(write && fetch));
      assert (!fetch_last || fetch_capture);
    end
  end

endmodule
