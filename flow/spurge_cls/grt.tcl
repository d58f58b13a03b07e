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
# slew on its long-wire repeaters); hold repair follows. On the trial of the
# re-pipelined top (views of the placed slice) repair_design found 1,106 slew
# violations and mended them all in about 25 minutes, since each repeater
# sends the incremental router over its net again. Setup repair there took
# 15 minutes for -494.6 to -447.6 ps, on paths that no resizing mends (the
# slices' request and grant round trips), and is left to the tree's stage.
global_route -start_incremental
# A limit of 100 um on wire length here kept repair_design working for
# more than 105 minutes on one thread without a result (run top-X), so the
# global route's repair keeps the resizer's own length.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin 5 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# The incremental route above assigns layers without regard to resistance.
# On the repaired database of trial top-Z it read -247.6 ps (TNS
# -137,118 ps) and hold -79.8 ps, against -91.9 ps and -1.6 ps before the
# repair; a full route by resistance of that same database read -91.1 ps
# (TNS -57,404 ps) and hold +0.6 ps. The nets are therefore routed once
# more, whole, by resistance, and that route is the one that is kept.
global_route -congestion_iterations 30 -verbose -resistance_aware \
  -congestion_report_file $build_dir/reports/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

# After the whole route no repair had looked at setup. In trial top-K2 it
# read -147.1 ps there, on a path through three repeaters that
# repair_design had placed for slew (BUFx3, BUFx6f and a BUFx6f taking
# 191.0 ps) into u_slice2/in_valid; a second slew repair at this point
# took it to -153.3 ps and left the split gates' enables at up to 794 ps.
# Setup is repaired here instead, then hold, with a margin of 25 ps: top-AA
# had its hold repaired with 5 ps before its whole route, and its routed
# database (sign-off top-S8) missed hold by 17.2 ps at SS and 14.3 ps at
# FF on scan steps between two command stages' registers. The incremental
# route is asked for the assignment by resistance as well, since
# global_route sets that choice afresh on each call and the incremental
# route above, called without it, put the repaired nets on the low layers.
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
