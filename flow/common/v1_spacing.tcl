# ============================================================================
# v1_spacing.tcl
# V1 cut spacing for the detailed router
# ============================================================================

# The kit's deck asks 23 nm from corner to corner between two V1 cuts that
# both have an M2 end-cap (V1.S.2), and the router's technology LEF gives
# V1 only a spacing of 18 nm, which the router measures edge to edge in any
# direction (round 10 record, section 6). While widened, the router keeps
# V1 cuts 23 nm apart in every direction; the deck's face-to-face spacing
# of 18 nm then has 5 nm to spare. The database keeps the kit's rule: each
# detailed route widens the rule before it runs and restores it after.

proc v1_spacing_widen {} {
  set tech [ord::get_db_tech]
  set ::v1_spacing_rules [[$tech findLayer V1] getV54SpacingRules]
  if {[llength $::v1_spacing_rules] == 0} {
    error "v1_spacing_widen: V1 has no spacing rule to widen"
  }
  set ::v1_spacing_kit [lmap rule $::v1_spacing_rules {$rule getSpacing}]
  foreach rule $::v1_spacing_rules {
    $rule setSpacing [expr {round(0.023 * [$tech getDbUnitsPerMicron])}]
  }
}

proc v1_spacing_restore {} {
  foreach rule $::v1_spacing_rules spacing $::v1_spacing_kit {
    $rule setSpacing $spacing
  }
}
