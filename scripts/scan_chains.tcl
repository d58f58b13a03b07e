# ============================================================================
# scan_chains.tcl
# Scan chain lengths and polarity, and the netlist to shift
# ============================================================================

set odb_file    $::env(CHECK_ODB)
set out_dir     $::env(CHECK_OUT)
set block_table [expr {[info exists ::env(CHECK_BLOCK_CHAINS)] ? $::env(CHECK_BLOCK_CHAINS) : ""}]

read_db $odb_file
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains of a hardened block, traced in its own run
# ----------------------------------------------------------------------------

# block_chains(MASTER,INDEX) holds {length inverted}
array set block_chains {}
if {$block_table ne ""} {
  set handle [open $block_table]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 4} {
      error "scan_chains: unreadable line in $block_table: $line"
    }
    lassign $line master index length inverted
    set block_chains($master,$index) [list $length $inverted]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# From one net, walk through buffers and inverters to the next scan input:
# an SI pin, a block's scan_in pin or the chain's own scan_out port. A QN net
# also feeds logic, so every branch is searched and exactly one must end at a
# scan input.
proc next_stop {net out_port} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block $iterm $inverted $index]
      } elseif {$pin eq "SI" && [string match SDF* $master_name]} {
        lappend found [list flop $iterm $inverted]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master_name kind]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    }
  }
  return $found
}

proc trace_chain {index} {
  global block block_chains
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port "scan_out\[$index\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    error "scan_chains: chain $index has no scan_in or scan_out port"
  }
  set net [$in_port getNet]
  set length 0
  set inverted 0
  while 1 {
    if {$net eq "NULL"} {
      error "scan_chains: chain $index is open after $length flops"
    }
    set stops [next_stop $net $out_port]
    if {[llength $stops] != 1} {
      error "scan_chains: chain $index forks or ends after $length flops ([llength $stops] scan inputs on [$net getName])"
    }
    lassign [lindex $stops 0] kind term path_inverted block_index
    set inverted [expr {$inverted ^ $path_inverted}]
    switch $kind {
      port {
        return [list $length $inverted]
      }
      flop {
        incr length
        set inverted [expr {!$inverted}]
        set net [[[$term getInst] findITerm QN] getNet]
      }
      block {
        set master [[[$term getInst] getMaster] getName]
        if {![info exists block_chains($master,$block_index)]} {
          error "scan_chains: no traced chain $block_index for block $master"
        }
        lassign $block_chains($master,$block_index) block_length block_inverted
        incr length $block_length
        set inverted [expr {$inverted ^ $block_inverted}]
        set net [[[$term getInst] findITerm "scan_out\[$block_index\]"] getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chain table, bench parameters and netlist
# ----------------------------------------------------------------------------

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "scan_chains: no scan_in ports in $odb_file"
}

set design [$block getName]
set table [open $out_dir/chains.txt w]
set params [open $out_dir/chains.svh w]
puts $params "localparam string DESIGN_NAME = \"$design\";"
puts $params "localparam int CHAINS = $chains;"
set lengths {}
set inversions {}
for {set index 0} {$index < $chains} {incr index} {
  lassign [trace_chain $index] length inverted
  puts $table "$design $index $length $inverted"
  lappend lengths $length
  lappend inversions $inverted
}
# packed, highest chain first, because Icarus has no unpacked parameters
set packed_lengths {}
foreach length [lreverse $lengths] {
  lappend packed_lengths "16'd$length"
}
puts $params "localparam bit \[16*CHAINS-1:0\] LENGTHS = {[join $packed_lengths {, }]};"
puts $params "localparam bit \[CHAINS-1:0\] INVERTED = $chains'b[join [lreverse $inversions] {}];"
close $table
close $params
puts "chains of $design: $lengths"

write_verilog $out_dir/netlist.v
