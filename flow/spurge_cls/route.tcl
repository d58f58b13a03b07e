# ============================================================================
# route.tcl
# Detailed route of the top
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage grt
read_guides $build_dir/grt.guide

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -save_guide_updates \
  -verbose 1

save_stage route
