# ============================================================================
# grt.tcl
# Global route and repair with routed parasitics
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage cts

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7 and the tree on M4 to M7. M8 and M9 carry only
# the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The layers are assigned by resistance, so that the strip's long nets take
# M6 rather than M2 to M4. On top-Y's tree database the routed estimate
# read -418.9 ps (TNS -497,334 ps) and hold -125.5 ps before repair with
# the plain assignment, and -91.9 ps (TNS -56,975 ps) and hold -1.6 ps with
# this one; M6 went from 32% to 39% of its tracks and the wire from
# 2.97 to 2.76 m.
set stage_start [clock seconds]
proc report_time {step} {
  puts [format "%s: %.1f min into the stage" $step [expr {([clock seconds] - $::stage_start) / 60.0}]]
}
global_route -congestion_iterations 30 -verbose -resistance_aware \
  -congestion_report_file $build_dir/reports/congestion_grt.rpt
report_time "first route"
write_db $build_dir/grt_route.odb
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# the worst path in full and the worst endpoints, before repair
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, capacitance and hold are repaired in one round on the placement
# estimate, and the changed nets are then routed once, incrementally and
# by resistance (global_route sets that choice afresh on each call). With
# the first route as the source of parasitics, each resizer move routed its
# nets again by FastRoute's maze route on the crowded horizontal layers:
# the setup repair of top-N made no pass beyond its first in 25 minutes,
# and the hold repair none in 64 minutes in top-N and 63 in top-Q. On
# top-Q's tree database the slew repair then took a minute and the hold
# repair nine. Placement once underestimated the long wires in the band
# under the slices (0.89 ns of slew on their repeaters), so slew is
# reported again on the routed estimate at the end of the stage. A limit of 100 um on wire length
# kept repair_design working for more than 105 minutes without a result
# (run top-X), so the repair keeps the resizer's own length. Setup is
# repaired in the tree stage. Hold takes a margin of 25 ps: top-AA,
# repaired with 5 ps, missed hold by 17.2 ps at SS and 14.3 ps at FF at
# sign-off (top-S8).
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
report_time "slew repair"
repair_timing -hold -hold_margin 25 -skip_buffer_removal
detailed_placement
report_time "hold repair"
global_route -end_incremental -resistance_aware \
  -congestion_report_file $build_dir/reports/congestion_repair.rpt
report_time "incremental route"
estimate_parasitics -global_routing
check_placement -verbose

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $build_dir/grt.guide
save_stage grt
