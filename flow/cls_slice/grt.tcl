# ============================================================================
# grt.tcl
# Slice global route and repair on its parasitics
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/checks.tcl

read_db cts.odb
read_timing_views
set clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_wire_models
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file congestion_grt.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file congestion_repair.rpt

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_placement -verbose
check_constrained

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1
report_design_area

write_db grt.odb
