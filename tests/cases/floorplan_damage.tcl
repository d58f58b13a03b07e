# ============================================================================
# floorplan_damage.tcl
# Spoils a placed database for the floorplan check's self-test
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a pin moved to the north edge
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set y [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name in_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.2}

# a macro turned so that its pins face the outline
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    break
  }
}
