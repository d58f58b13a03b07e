// ============================================================================
// cls_buddy_search.sv
// Two-cycle search for the lowest free block
// ============================================================================

module cls_buddy_search
  import cls_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // L2: rows after the free
  input  logic                search_valid,
  input  logic [LEAF_BITS-1:0] leaf_row,
  input  logic [L64_BASE+L64_BITS-1:0] upper_row,

  // L3: result for the requested class
  input  logic [1:0]          size,
  output logic                found,
  output logic [1:0]          level,
  output logic [7:0]          index
);

  localparam int GROUPS = 30;

  // groups of 16 bits: leaf 0-15, 16-byte 16-23, 32-byte 24-27, 64-byte 28-29
  function automatic int group_base(input int l);
    group_base = 32 - (32 >> l);
  endfunction

  function automatic int group_count(input int l);
    group_count = 16 >> l;
  endfunction

  // Lowest set bit, halving at every level to keep the depth logarithmic.
  // The top bit of eight is the answer when the other seven are clear.
  function automatic logic [2:0] first8(input logic [6:0] bits);
    first8[2] = ~|bits[3:0];
    first8[1] = first8[2] ? ~|bits[5:4] : ~|bits[1:0];
    first8[0] = first8[2] ? (first8[1] ? ~bits[6] : ~bits[4]) : (first8[1] ? ~bits[2] : ~bits[0]);
  endfunction

  function automatic logic [3:0] first16(input logic [14:0] bits);
    if (|bits[7:0]) begin
      first16 = {1'b0, first8(bits[6:0])};
    end else begin
      first16 = {1'b1, first8(bits[14:8])};
    end
  endfunction

  // ==========================================================================
  // L2: any bit and lowest bit of each group
  // ==========================================================================

  logic [479:0] levels;

  always_comb begin
    levels = '0;
    levels[LEAF_BITS-1:0]   = leaf_row;
    levels[256 +: L16_BITS] = upper_row[L16_BASE +: L16_BITS];
    levels[384 +: L32_BITS] = upper_row[L32_BASE +: L32_BITS];
    levels[448 +: L64_BITS] = upper_row[L64_BASE +: L64_BITS];
  end

  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][3:0] group_first;
  logic [GROUPS-1:0]      held_any;
  logic [GROUPS-1:0][3:0] held_first;
  logic                   search_clk;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |levels[16*g +: 16];
      group_first[g] = first16(levels[16*g +: 15]);
    end
  end

  cls_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    held_any   <= group_any;
    held_first <= group_first;
  end

  // ==========================================================================
  // L3: lowest group of each level, then the smallest level that fits
  // ==========================================================================

  logic [3:0]  level_any;
  logic [7:0]  level_index [4];
  logic [15:0] level_groups [4];
  logic [3:0]  level_group [4];
  logic [3:0]  level_first [4][16];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      level_groups[l] = '0;
      for (int g = 0; g < 16; g++) begin
        level_first[l][g] = 4'd0;
        if (g < group_count(l)) begin
          level_groups[l][g] = held_any[group_base(l) + g];
          level_first[l][g]  = held_first[group_base(l) + g];
        end
      end
      level_any[l]   = |level_groups[l];
      level_group[l] = first16(level_groups[l][14:0]);
      level_index[l] = {level_group[l], level_first[l][level_group[l]]};
    end
  end

  always_comb begin
    found = 1'b0;
    level = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (level_any[l] && (l >= int'(size))) begin
        found = 1'b1;
        level = 2'(l);
      end
    end
  end

  assign index = level_index[level];

endmodule
