# ============================================================================
# clock_damage.tcl
# Core clock source latency beyond the insertion limit
# ============================================================================

set_clock_latency -source 700 [get_clocks clk]
