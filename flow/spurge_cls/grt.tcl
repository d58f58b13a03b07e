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

# Slew and capacitance are repaired again on the routed estimate, because
# the band under the slices routed longer than placement assumed (0.89 ns of
# slew on its long-wire repeaters). On the trial of the re-pipelined top
# (views of the placed slice) repair_design found 1,106 slew violations and
# mended them all in about 25 minutes. A limit of 100 um on wire length here
# kept repair_design working for more than 105 minutes on one thread
# without a result (run top-X), so the repair keeps the resizer's own
# length.
#
# Slew and hold are repaired in one round on the first route's estimate,
# and the changed nets are then routed once, incrementally and by
# resistance (global_route sets that choice afresh on each call). The
# stage had two rounds, each with its own incremental route; in trial
# top-L the first of them took about 80 minutes (round 10 record,
# section 5). Setup is not repaired here: in top-N, repair_timing -setup
# on this estimate reported no pass beyond its first in about 25 minutes
# on 1,146 endpoints, because each move has the global router route the
# changed nets again (a stack read there stood in FastRoute's maze route,
# called from the resizer's parasitics update), and trial top-L's setup
# repair at this stage had stalled the same way. The tree stage repairs
# setup on the placement estimate. Hold is repaired last, with a margin
# of 25 ps: top-AA, repaired with 5 ps, missed hold by 17.2 ps at SS and
# 14.3 ps at FF at sign-off (top-S8).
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
