# ============================================================================
# place.tcl
# Slice global and detailed placement
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl

read_db pdn.odb
read_timing_views
read_sdc $::env(SLICE_SDC)
set_wire_models
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Every pin is on the south edge, and the hold buffers of the input ports
# are legalized beside their pins. In run slice-E11 the ECO's hold buffers
# filled the rows there and spilled along the edge, and all 318 congested
# gcells of its global route lay within 6 um of the pins. The first 8 um are
# held to 25% during global placement, which leaves room for those buffers.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set pin_band [create_blockage -max_density 25 -region [list [expr {[$core xMin] / double($dbu)}] \
  $core_bottom [expr {[$core xMax] / double($dbu)}] [expr {$core_bottom + 8.0}]]]

global_placement -timing_driven -routability_driven -density 0.60

# The detailed placer takes a partial blockage for a hard one.
odb::dbBlockage_destroy $pin_band

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_ports [lsearch -all -glob [lmap term [[ord::get_db_block] getBTerms] {$term getName}] {scan_in\[*}]
set lengths [stitch_scan_chains [llength $scan_ports] 500 10.0]
puts "scan chains: $lengths"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
# Global-route parasitics read about 60 ps worse than placement's here, so
# repair aims 50 ps past zero.
repair_timing -setup -setup_margin 50

detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_macros
check_supplies
check_constrained

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db place.odb
