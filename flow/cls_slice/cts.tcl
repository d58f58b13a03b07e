# ============================================================================
# cts.tcl
# Slice clock tree and post-tree timing repair
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/clock_gates.tcl
source $::env(FLOW_COMMON)/scan_order.tcl
source $::env(FLOW_COMMON)/strap_reach.tcl

read_db place.odb
read_timing_views
read_sdc $::env(SLICE_SDC)
set_wire_models
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the six SRAMs on a macro tree of their own,
# clocked well ahead of the flops. Their pins are taken off before the tree
# is built and joined to the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each clock gate is split by location into copies of at most 24 sinks
# (flow/common/clock_gates.tcl), which drive their registers directly. The
# tree is then built on the ungated net alone: its sinks are the gates, the
# few ungated registers, and no delay buffers are needed to balance gated
# trees of different depths against each other. The builder counts the gates
# as macro sinks and clusters them four at a time. Clusters of 24 gates
# within 50 um (-macro_clustering_size) gave leaf nets of 60 fF and more,
# and a worse tree: registers at 242 to 371 ps against 283 to 343 ps.
# Copies also split until their sinks span at most 20 um. In run slice-S7
# the sinks of one copy spanned up to 56.5 um.
lassign [::clock_gates::split 24 {} 20] gates_before gates_after
puts "clock gates: $gates_before split into $gates_after"

# Copies of more than 8 sinks take the strong variants here, while every cell
# can still move. The ECO swapped them on the routed slice with the other
# cells locked, and legalization pushed 72 copies more than 10 um (up to
# 33.6 um) from their sinks, which then saw 99 ps of clock slew at TT (run
# slice-S8).
set stronger [dict create ICGx3_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx8DC_ASAP7_75t_R]
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {[dict exists $stronger $master]} {
    $gate swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
  }
}

# Copies of five to eight sinks take ICGx3 in place of ICGx2. In run
# slice-S12 an ICGx2 copy with seven sinks over 20 by 14 um
# (u_slot_table.g_field[19]) gave its registers 63.0 ps of clock slew at TT,
# against the limit of 60 ps.
set icgx3 [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set upsized 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "ICGx2_ASAP7_75t_R"} continue
  set sinks [llength [[[$gate findITerm GCLK] getNet] getITerms]]
  # the net's terminals count the gate's own output as well
  if {$sinks - 1 >= 5} {
    $gate swapMaster $icgx3
    incr upsized
  }
}
puts "clock gates: $upsized copies of five to eight sinks upsized to ICGx3"

# ----------------------------------------------------------------------------
# Scan chains by clock branch
# ----------------------------------------------------------------------------

# Placement stitched the chains by location, before the gates were split, and
# most SI nets joined flops of two copies. In run slice-E11, 2,777 of the
# 4,660 endpoints within the ECO's hold margin were SI pins, and hold buffers
# were 5,828 of the routed slice's 53,033 cells.
set scan_ports [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]
lassign [order_scan_chains_by_clock [llength $scan_ports] 10.0] lengths joined removed
puts "scan chains by clock: $lengths, $joined links within one clock net, $removed buffers removed"

# With both corners loaded the builder picks a dummy load from the fast
# library, which has no physical master (CTS-0118), so it places none.
set root_net [[$block findBTerm clk] getNet]
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [$root_net getName] \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 \
  -dont_use_dummy_load \
  -repair_clock_nets
::clock_gates::reconnect_dropped

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Only the ungated part of the tree may clock an SRAM, so the walk from clk
# stops at the clock gates. Each SRAM gets a buffer of its own beside the
# nearest buffer of that part, so that the long wire to the macro loads
# neither that buffer's net nor the gates on it.
proc ungated_tree_buffers {root_net} {
  set buffers {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

set buffers [ungated_tree_buffers [[$block findBTerm clk] getNet]]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
foreach {iterm original} $sram_clock_pins {
  lassign [$iterm getAvgXY] - pin_x pin_y
  lassign [::clock_gates::nearest $buffers $pin_x $pin_y] best best_distance
  set sram_buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer$index]
  set sram_net [odb::dbNet_create $block sram_clock_net$index]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$sram_buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $sram_buffer setLocation {*}[$best getLocation]
  $sram_buffer setPlacementStatus PLACED
  puts [format "sram clock: %s from %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
  incr index
}

# A clock buffer at a row's end beside a macro draws its current along rail
# that is fed from one end only (flow/common/strap_reach.tcl). Every clock
# buffer is kept within 1.5 um of a VDD strap, before legalization.
puts "strap reach: [move_clock_buffers_to_straps 1.5 1.0] clock buffers moved"

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the SDC is read again.
set clock_tree_built 1
read_sdc $::env(SLICE_SDC)

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10 -setup_margin 0

detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_supplies
check_constrained

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area

write_db cts.odb
