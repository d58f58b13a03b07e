# ============================================================================
# abstract.tcl
# Slice LEF and one Liberty view for the top
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl

set corner $::env(VIEW_CORNER)

read_db $::env(STAGE).odb
read_timing_views [dict create $corner [dict get {slow SS fast FF} $corner]]
read_sdc $::env(SLICE_SDC)
set_wire_models
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

write_timing_model -library_name cls_slice_$corner cls_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers cls_slice.lef
}
