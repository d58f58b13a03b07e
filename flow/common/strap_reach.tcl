# ============================================================================
# strap_reach.tcl
# Clock buffers moved within reach of the M5 supply straps
# ============================================================================

# Beside a macro the core's M5 straps stop at the macro grid's halo, so the
# first rail stretch of a row that starts at a macro edge is fed from one
# end only. In run slice-S20 two BUFx12f clock buffers stacked in that
# stretch, 3 um of rail from the nearest strap, dropped 0.70% against the
# slice's 0.5%, 2.7 um from the strap. Each clock buffer farther than
# `reach` um from the nearest VDD strap over its row (straps over a macro
# feed no row) is moved to `inside` um from that strap, on its own side,
# and the next legalization places it. Returns the count moved.
proc move_clock_buffers_to_straps {reach inside} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M5"} continue
      set over_macro 0
      foreach macro $macros {
        if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
            && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
          set over_macro 1
        }
      }
      if {$over_macro} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $straps] == 0} {
    error "strap_reach: no M5 straps on VDD"
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[[$out getNet] getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach strap $straps {
      lassign $strap sx sy0 sy1
      if {$y < $sy0 || $y > $sy1} continue
      if {$best eq "" || abs($sx - $x) < abs($best - $x)} {
        set best $sx
      }
    }
    if {$best eq ""} continue
    if {abs($best - $x) <= $reach * $dbu} continue
    set side [expr {$x > $best ? 1 : -1}]
    set width [expr {[$box xMax] - [$box xMin]}]
    set new_x [expr {int($best + $side * $inside * $dbu - $width / 2)}]
    puts [format "strap reach: %s from x %.2f to %.2f, strap at %.2f" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {($new_x + $width / 2) / double($dbu)}] [expr {$best / double($dbu)}]]
    $inst setLocation $new_x [$box yMin]
    incr moved
  }
  return $moved
}
