# ============================================================================
# route.tcl
# Detailed route of the top
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage grt
read_guides $build_dir/grt.guide

# Every sign-off of the top since top-S3 found one or two V1.S.2 markers
# in its own routing before this rule.
source $common_dir/v1_spacing.tcl
v1_spacing_widen

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -save_guide_updates \
  -verbose 1

v1_spacing_restore
save_stage route
