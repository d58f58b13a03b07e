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
global_route -congestion_iterations 30 -verbose -resistance_aware \
  -congestion_report_file $build_dir/reports/congestion_grt.rpt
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
# Each incremental route is asked for the assignment by resistance, since
# global_route sets that choice afresh on each call. The flow had routed
# every net once more, whole, after this repair, because the incremental
# route without the flag put the repaired nets on the low layers (trial
# top-Z: -247.6 ps after it, -91.1 ps after a whole route by resistance).
# With the flag the nets that no repair touched keep the first route. On
# the slice's tree database (trial slice-RA, 4,969 repeaters inserted)
# the incremental route with the flag read -91.2 ps after repair and a
# whole route by resistance -114.1 ps; the whole route, about 47 minutes
# at the top, is left out.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

# Setup is repaired on the routed repeaters, then hold last, with a margin
# of 25 ps. In trial top-K2 setup read -147.1 ps after the slew repair and
# the whole route that followed it, on a path through three of its repeaters (BUFx3, BUFx6f and a BUFx6f taking
# 191.0 ps) into u_slice2/in_valid, and no repair looked at setup after it.
# Top-AA had its hold repaired with 5 ps before its last route, and its
# routed database (sign-off top-S8) missed hold by 17.2 ps at SS and
# 14.3 ps at FF on scan steps between two command stages' registers.
global_route -start_incremental
repair_timing -setup -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 25 -skip_buffer_removal
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $build_dir/reports/congestion_setup.rpt
estimate_parasitics -global_routing
check_placement -verbose

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $build_dir/grt.guide
save_stage grt
