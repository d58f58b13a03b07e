# ============================================================================
# checks.tcl
# Stage checks that stop the flow
# ============================================================================

# Macros are fixed, inside the core, on the site grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      lappend faults "$name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "check_macros: [join $faults {, }]"
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin is on its net, and each net passes the grid check
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr faults
      }
    }
  }
  if {$faults} {
    error "check_supplies: $faults supply pins off their nets"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
  puts "check_supplies: every supply pin connected"
}

# Every endpoint is constrained and every register is clocked
proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
    error "check_constrained: timing checks above failed"
  }
  puts "check_constrained: clean"
}

# No net shares its name with an instance. In SPEF, "x:10" is pin 10 of
# instance x wherever an instance x exists, and node 10 of net x only where
# none does, so such a net's parasitics are not read back.
proc check_names {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "check_names: [llength $clashes] nets share their name with an instance:\
      [join [lrange $clashes 0 9] {, }]"
  }
  puts "check_names: [llength [$block getNets]] nets, none named as an instance"
}
