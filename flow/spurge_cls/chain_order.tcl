# ============================================================================
# chain_order.tcl
# Top scan chains reordered by clock branch after the gate split
# ============================================================================

# Flops whose SI is reached from a net through buffers alone
proc chain_next_flops {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master] && ![string match scan_out_buffer* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The flops of one chain, from its scan_in port
proc chain_members {port_bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$port_bit\]"] getNet]
  set members {}
  while {1} {
    set next [chain_next_flops $net]
    if {![llength $next]} break
    if {[llength $next] > 1} {
      error "chain_members: chain $port_bit branches at [$net getName]"
    }
    set flop [lindex $next 0]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $members
}

# Serpentine position over rows of the given height (dbu), as the scan
# stage walks the strip
proc chain_order_key {x y step} {
  set row [expr {int($y) / $step}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# Each chain keeps its flops and its gated part ahead of its ungated part.
# Inside each part the flops that one clock net drives follow each other,
# and the groups are visited in the scan stage's serpentine by their centres,
# so that an SI net joins two flops of one gate copy nearly everywhere.
proc order_top_chains_by_clock {first_port chain_count row_height} {
  set block [ord::get_db_block]
  set step [expr {round($row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set joined 0
  set removed 0
  set lengths {}
  for {set port_bit $first_port} {$port_bit < $first_port + $chain_count} {incr port_bit} {
    set members [chain_members $port_bit]
    if {![llength $members]} {
      error "order_top_chains_by_clock: chain $port_bit holds no flop"
    }

    # gated part first
    set parts [dict create 0 {} 1 {}]
    foreach flop $members {
      set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
      set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
      dict lappend parts $gated $flop
    }
    set ordered {}
    foreach gated {1 0} {
      lappend ordered {*}[scan_order_groups [dict get $parts $gated] scan_clock_net chain_order_key $step]
    }
    if {[synchronizer_input [lindex $ordered end]]} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }

    # The first net keeps its port buffer.
    set head [[[lindex $members 0] findITerm SI] getNet]
    incr removed [scan_unlink $members [$head getName]]
    incr joined [scan_link $head $ordered [$block findInst "scan_out_buffer$port_bit"]]
    lappend lengths [llength $ordered]
  }
  return [list $lengths $joined $removed]
}

# A chain never ends on a synchronizer's first stage, which would leave
# scan_out sampling an asynchronous input.
proc synchronizer_input {inst} {
  return [string match *_sync.stage1* [$inst getName]]
}
