# ============================================================================
# report.tcl
# Timing, size and congestion of a placed database
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl

read_db $::env(STAGE).odb
read_timing_views
read_sdc $::env(REPORT_SDC)
set_wire_models
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
puts "mode $mode, stage $::env(STAGE)"

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

report_design_area

set block [ord::get_db_block]
set counts [dict create total 0 flops 0 gates 0 buffers 0 inverters 0 taps 0 macros 0]
set flavors [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts total
  regexp {_ASAP7_75t_(\w+)$} $name -> flavor
  dict incr flavors $flavor
  switch -glob $name {
    SDFH*  { dict incr counts flops }
    ICG*   { dict incr counts gates }
    BUF*   { dict incr counts buffers }
    INV*   { dict incr counts inverters }
  }
}
dict for {key value} $counts {
  puts [format "cells %-10s %7d" $key $value]
}
dict for {flavor value} $flavors {
  puts [format "flavor %-3s %7d  %5.1f%%" $flavor $value [expr {100.0 * $value / [dict get $counts total]}]]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file congestion_$::env(STAGE).rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
