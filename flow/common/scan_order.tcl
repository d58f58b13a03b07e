# ============================================================================
# scan_order.tcl
# Scan chain order by clock branch after the gate split
# ============================================================================

# Serpentine position over columns of the given width (dbu)
proc scan_order_key {x y step} {
  set column [expr {int($x) / $step}]
  return [list $column [expr {$column % 2 ? -$y : $y}]]
}

# The flops in groups: group_of names each flop's group, the groups are
# visited by their centres and each group's flops in turn, both in the
# order that key_of gives a position (dbu).
proc scan_order_groups {insts group_of key_of step} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [{*}$group_of $inst] $inst
  }
  set placed {}
  dict for {name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set ordered {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend ordered [list $inst {*}[{*}$key_of $x $y $step]]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set count [llength $members]
    lassign [{*}$key_of [expr {$sum_x / $count}] [expr {$sum_y / $count}] $step] major minor
    lappend placed [list [lmap item $ordered {lindex $item 0}] $major [expr {round($minor)}]]
  }
  set placed [lsort -integer -index 2 $placed]
  set placed [lsort -integer -index 1 $placed]
  return [concat {*}[lmap group $placed {lindex $group 0}]]
}

proc scan_clock_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Takes the SI pins of the flops off their nets and removes the buffers that
# then drive nothing. The net named in keep stays as it is.
proc scan_unlink {flops {keep ""}} {
  set block [ord::get_db_block]
  set old_nets {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      lappend old_nets [$net getName]
    }
    $si disconnect
  }
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [$net getName] ne $keep && ![llength [$net getBTerms]]} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [$net getFirstOutput]
      if {$loads || $driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} break
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
  }
  return $removed
}

# Links the flops in order from the head net into the chain's scan_out
# buffer, and returns the links that stay on one clock net.
proc scan_link {head flops out_buffer} {
  set previous $head
  set previous_clock ""
  set joined 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$clock eq $previous_clock} {
      incr joined
    }
    set previous_clock $clock
    set previous [[$inst findITerm QN] getNet]
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  return $joined
}

# Each chain keeps its band of rows, as placement stitched it. Inside a band
# the flops that one clock net drives follow each other, and the groups are
# visited in a serpentine over columns by their centres. An SI net then joins
# two flops of one gate copy nearly everywhere, whose clocks arrive together,
# so that the shift path needs no hold buffer.
proc order_scan_chains_by_clock {chains column_width} {
  set block [ord::get_db_block]
  set step [expr {round($column_width * [[ord::get_db_tech] getDbUnitsPerMicron])}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set by_height [lsort -integer -index 2 $flops]
  set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]

  set removed [scan_unlink [lmap flop $flops {lindex $flop 0}]]

  set joined 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered [scan_order_groups [lmap flop $band {lindex $flop 0}] scan_clock_net scan_order_key $step]
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    incr joined [scan_link $head $ordered [$block findInst "scan_out_buffer$chain"]]
    lappend lengths [llength $ordered]
  }
  return [list $lengths $joined $removed]
}
