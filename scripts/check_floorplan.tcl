# ============================================================================
# check_floorplan.tcl
# Holds a placed level to its floorplan and scan targets
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl with environment
#   CHECK_LEVEL  cls_slice or spurge_cls
#   CHECK_ODB    placed database
#   CHECK_FLOW   the level's flow folder (settings and scripts)
#   CHECK_DAMAGE optional Tcl file sourced after reading, for the self-test

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# A miss listed in signoff/pending under check_floorplan/LEVEL/ITEM (spaces
# in the item as dashes) is printed as open and does not fail the check. A
# listed item that passes fails it, so that its row is removed.
set listed {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach row [split [read $handle] "\n"] {
    set key [lindex [split [string trim $row]] 0]
    if {[string match "check_floorplan/$level/*" $key]} {
      dict set listed [lindex [split $key /] 2] 0
    }
  }
  close $handle
}

proc verdict {name passed detail} {
  set item [string map {{ } -} $name]
  set open [expr {!$passed && [dict exists $::listed $item]}]
  if {$open} {
    dict set ::listed $item 1
  }
  puts [format "%-4s %-22s %s%s" [expr {$passed ? "ok" : ($open ? "open" : "FAIL")}] $name $detail \
    [expr {$open ? " (listed in signoff/pending)" : ""}]]
  if {!$passed && !$open} {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set targets {
  cls_slice {
    utilization     {50.0 54.0}
    top_layer       M6
    pin_layers      {M3 M5}
    macro_halo      2.0
    chain_length    500
    chains          21
  }
  spurge_cls {
    top_layer       M7
    pin_layers      {M4 M5 M6 M7}
    macro_halo      2.0
    chain_length    500
    chains          112
    channel         12.0
  }
}
set target [dict get $targets $level]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential]} {
    set name [$master getName]
    if {[string match "SDF*" $name]} {
      incr flops
    } elseif {[string match "DFF*" $name]} {
      lappend plain_flops [$inst getName]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %s to %s)" \
      $utilization $cell_area $macro_area $core_area $low $high]
}

# ----------------------------------------------------------------------------
# Macros: inside the core, halo kept, pins facing the logic
# ----------------------------------------------------------------------------

set halo [expr {round([dict get $target macro_halo] * $dbu)}]
set core_center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_center_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict "macro inside" $inside $name

  # the side of the macro's signal pins
  set pin_x 0.0
  set pin_y 0.0
  set pin_count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pin_count
  }
  if {$pin_count == 0} {
    continue
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set pin_y [expr {$pin_y / $pin_count}]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set macro_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set toward_x [expr {($pin_x - $macro_x) * ($core_center_x - $macro_x)}]
  set toward_y [expr {($pin_y - $macro_y) * ($core_center_y - $macro_y)}]
  set faces [expr {$toward_x > 0 || $toward_y > 0}]
  verdict "macro pins face logic" $faces "$name [$macro getOrient]"

  # nothing but taps inside the halo
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match "TAPCELL*" [[$inst getMaster] getName]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
  verdict "macro keep-out" [expr {[llength $intruders] == 0}] \
    "$name: [llength $intruders] cells within [dict get $target macro_halo] um [lrange $intruders 0 2]"
}

# ----------------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------------

if {[dict exists $target channel]} {
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "cls_slice"} {
      lappend slices [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  verdict "slice count" [expr {[llength $slices] == 4}] "[llength $slices] slices"
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set gap [um [expr {[lindex $slices $index 0] - [lindex $slices [expr {$index - 1}] 1]}]]
    verdict "slice channel" [expr {$gap <= [dict get $target channel]}] \
      [format "%.2f um between slices %d and %d" $gap [expr {$index - 1}] $index]
  }
}

# ----------------------------------------------------------------------------
# Pins: edges and layers
# ----------------------------------------------------------------------------

proc edge_of {box} {
  if {[$box yMin] <= $::die_bottom} { return south }
  if {[$box yMax] >= $::die_top} { return north }
  if {[$box xMin] <= $::die_left} { return west }
  if {[$box xMax] >= $::die_right} { return east }
  return inside
}

set half [expr {($die_left + $die_right) / 2}]
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$level eq "cls_slice"} {
        set wanted south
      } elseif {[regexp {^(req_|rsp_)} $name]} {
        set wanted [expr {$x < $half ? "south" : "south-east-half"}]
      } elseif {[regexp {^(mcmd_|mret_)} $name]} {
        set wanted [expr {$x >= $half ? "south" : "south-west-half"}]
      } elseif {$name eq "clk"} {
        set near_corner [expr {[um [expr {$x - $die_left}]] < 20.0 && [um [expr {$die_top - $y}]] < 20.0}]
        set wanted [expr {$near_corner ? $edge : "north-west corner"}]
      } else {
        set wanted west
      }
      if {$edge ne $wanted} {
        lappend misplaced "$name ($edge, wanted $wanted)"
      }
      if {[lsearch -exact [dict get $target pin_layers] $layer] < 0} {
        lappend wrong_layer "$name ($layer)"
      }
    }
  }
}
verdict "pin edges" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 3]"
verdict "pin layers" [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] on other layers [lrange $wrong_layer 0 3]"

# ----------------------------------------------------------------------------
# Routing layers in the flow settings and the database
# ----------------------------------------------------------------------------

set top_layer [dict get $target top_layer]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set settings {}
foreach file [glob -nocomplain $::env(CHECK_FLOW)/*.tcl $::env(CHECK_FLOW)/*.mk] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {- layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    lappend settings $layers
  }
  foreach {- layer} [regexp -all -inline {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text] {
    lappend settings "M1-$layer"
  }
}
set too_high {}
foreach range $settings {
  set highest [lindex [split $range -] end]
  if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} {
    lappend too_high $range
  }
}
verdict "flow layers" [expr {[llength $settings] > 0 && [llength $too_high] == 0}] \
  "settings [lsort -unique $settings], above $top_layer: $too_high"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
verdict "routed layers" [expr {$high_wires == 0}] "$high_wires signal nets above $top_layer"

# ----------------------------------------------------------------------------
# Scan: every flop a scan flop, chains within length
# ----------------------------------------------------------------------------

verdict "scan flops" [expr {[llength $plain_flops] == 0 && $flops > 0}] \
  "$flops scan flops, [llength $plain_flops] plain [lrange $plain_flops 0 2]"
set chains [dict get $target chains]
set capacity [expr {$chains * [dict get $target chain_length]}]
verdict "chain capacity" [expr {$flops <= $capacity}] "$flops flops in $chains chains of at most [dict get $target chain_length]"

# chains as stitched: count flops from each scan input through SI pins
set longest 0
set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set seen [dict create]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        incr length
        set output [$inst findITerm QN]
        if {$output eq "NULL"} {
          set output [$inst findITerm Q]
        }
        set next [$output getNet]
        break
      }
    }
    set net $next
  }
  if {$length > 0} {
    incr stitched
  }
  set longest [expr {max($longest, $length)}]
}
verdict "chain length" [expr {$longest <= [dict get $target chain_length]}] \
  "$stitched chains stitched, longest $longest flops"

dict for {item seen} $listed {
  if {!$seen} {
    puts [format "FAIL %-22s listed in signoff/pending but passed; remove its row" $item]
    incr failures
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
