// ============================================================================
// cls_aligner.sv
// Granule rotator with granule masking for one line
// ============================================================================

module cls_aligner
  import cls_pkg::*;
(
  input  logic [DATA_BITS-1:0] data_in,
  input  logic [2:0]           amount,
  input  logic [7:0]           keep,
  output logic [DATA_BITS-1:0] data_out
);

  localparam int GRANULE = DATA_BITS / 8;

  logic [DATA_BITS-1:0] rotate_one;
  logic [DATA_BITS-1:0] rotate_two;
  logic [DATA_BITS-1:0] rotate_four;

  // rotate up by 0 to 7 granules
  assign rotate_one  = amount[0] ? {data_in[DATA_BITS-GRANULE-1:0], data_in[DATA_BITS-1 -: GRANULE]} : data_in;
  assign rotate_two  = amount[1] ? {rotate_one[DATA_BITS-2*GRANULE-1:0], rotate_one[DATA_BITS-1 -: 2*GRANULE]} : rotate_one;
  assign rotate_four = amount[2] ? {rotate_two[DATA_BITS-4*GRANULE-1:0], rotate_two[DATA_BITS-1 -: 4*GRANULE]} : rotate_two;

  // clear dropped granules
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      data_out[i*GRANULE +: GRANULE] = rotate_four[i*GRANULE +: GRANULE] & {GRANULE{keep[i]}};
    end
  end

endmodule
