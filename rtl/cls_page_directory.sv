// ============================================================================
// cls_page_directory.sv
// Page directory SRAM and its access arbitration
// ============================================================================

module cls_page_directory
  import cls_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // router read, one for each request sent to a slice
  input  logic                            router_read,
  input  logic [7:0]                      router_index,
  input  logic                            base_fresh,

  // control access
  input  logic                            control_access,
  input  logic                            control_write,
  input  logic [7:0]                      control_index,
  input  logic [STATE_BITS+BASE_BITS-1:0] control_entry,
  input  logic                            control_capture,
  output logic                            control_served,
  output logic                            bubble,

  output logic [STATE_BITS+BASE_BITS-1:0] read_data
);

  // --------------------------------------------------------------------------
  // Port sharing
  // --------------------------------------------------------------------------

  logic       enable;
  logic       write;
  logic [7:0] address;
  logic [3:0] wait_count;

  assign control_served = control_access & ~router_read;
  assign enable         = router_read | control_served;
  assign write          = control_served & control_write;
  assign address        = router_read ? router_index : control_index;

  // A control access that has waited 16 cycles gets the next cycle. The
  // bubble stops the router from reading in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      bubble     <= 1'b0;
    end else begin
      if (!control_access || control_served) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 4'd1;
      end
      bubble <= control_access & ~control_served & (wait_count == 4'd15);
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  cls_sram_directory u_directory (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (control_entry),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Enable check
  // --------------------------------------------------------------------------

  // Every read must be taken in the next cycle, by the router's slice input
  // stage or by the control port.
  logic read_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= enable & ~write;
    end
  end

  always @(posedge clk) begin
    if (rst_n && read_issued) begin
      assert (base_fresh || control_capture);
    end
  end

endmodule
