// ============================================================================
// fakeram7_64x256.v
// Simulation model of the fakeram7_64x256 macro
// ============================================================================

// Unlike the kit's model, a write replaces the word instead of ORing into it.
// Read data is unknown after a cycle without an access, so the design must
// register what it reads in the cycle that follows the read.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0] addr_in,
  input                we_in,
  input       [255:0] wd_in,
  input                clk,
  input                ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
