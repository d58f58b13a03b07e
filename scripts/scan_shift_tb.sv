// ============================================================================
// scan_shift_tb.sv
// Shifts random patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int EXTRA      = 128;
  localparam int MAX_CYCLES = 1200;

  int length [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = LENGTHS[16*chain +: 16];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + EXTRA;
  end

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5.0 clock = ~clock;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  `DESIGN dut (
    .clk       (clock),
`ifdef CONTROL_CLOCK
    .ctl_clk   (clock),
    .ctl_rst_n (1'b1),
`endif
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // history[cycle] holds the bits driven before rising edge cycle + 1
  logic [CHAINS-1:0] history [MAX_CYCLES];
  logic [CHAINS-1:0] expected;
  int                mismatches [CHAINS];
  int                compared   [CHAINS];
  int                failed_chains;
  int                total_compared;

  initial begin
    int seed;
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain]   = 0;
    end
    #1;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL check_scan: a chain of %0d flops is longer than the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      // after cycle rising edges the last flop holds the bit driven length cycles earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = history[cycle - length[chain]] ^ INVERTED;
          compared[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: scan_out %b at cycle %0d, expected %b", chain, scan_out[chain], cycle,
                       expected[chain]);
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        history[cycle][chain] = 1'($urandom);
      scan_in = history[cycle];
    end

    failed_chains  = 0;
    total_compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_compared += compared[chain];
      if (mismatches[chain] != 0 || compared[chain] < EXTRA)
        failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("PASS check_scan: %0d chains of %s, longest %0d flops, %0d bits compared",
               CHAINS, DESIGN_NAME, longest, total_compared);
    end else begin
      $display("FAIL check_scan: %0d of %0d chains of %s corrupt the shifted pattern",
               failed_chains, CHAINS, DESIGN_NAME);
      $fatal(1);
    end
    $finish;
  end

endmodule
