# ============================================================================
# route.tcl
# Detailed route of the top
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage grt
read_guides $build_dir/grt.guide

# The kit's deck asks 23 nm from corner to corner between two V1 cuts that
# both have an M2 end-cap (V1.S.2), and the router's technology LEF gives
# V1 only a spacing of 18 nm, which the router measures edge to edge in any
# direction (round 10 record, section 6). Every sign-off of the top since
# top-S3 found one or two such markers in its own routing. The router
# keeps V1 cuts 23 nm apart in this session, in every direction; the
# deck's face-to-face spacing of 18 nm then has 5 nm to spare. On slice-E12's
# global route (trial v1-slice) the detailed route with this rule left
# about as many violations after each pass as slice-E12's own.
# The database keeps the kit's rule.
set tech [ord::get_db_tech]
set v1_rules [[$tech findLayer V1] getV54SpacingRules]
set v1_spacing [lmap rule $v1_rules {$rule getSpacing}]
foreach rule $v1_rules {
  $rule setSpacing [expr {round(0.023 * [$tech getDbUnitsPerMicron])}]
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -save_guide_updates \
  -verbose 1

foreach rule $v1_rules spacing $v1_spacing {
  $rule setSpacing $spacing
}
save_stage route
