# ============================================================================
# scan.tcl
# Scan flops and chains of the top's own registers
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

set domain [dict create]
foreach clock {clk ctl_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# ----------------------------------------------------------------------------
# Flop replacement
# ----------------------------------------------------------------------------

# Flops are rebuilt as SDFH under the same name, location and orientation.
# The reset synchronizers' DFFASRHQNx1 have no scan twin and stay out of
# the chains, which is why scan_mode bypasses them.
# SE hangs on the net behind the port's input buffer, not on the port.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
  set enable_net [[[lindex $enable_loads 0] getInst] findITerm Y]
  set enable_net [$enable_net getNet]
}
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend unscanned [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set name   [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set gated 0
  foreach driver [[dict get $nets CLK] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  $flop setOrient $orient
  $flop setOrigin {*}$origin
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  lappend flops [list $flop {*}$origin $gated]
}
puts "scan flops: [llength $flops]"
puts "left out, no scan twin: [join [lsort $unscanned] {, }]"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chains are allotted to each clock in proportion to its flops. Each chain
# takes a band of the strip from west to east and is walked in a serpentine
# over 10 um rows, so every SI net stays short. A band is walked twice,
# first over the flops behind clock gates and then over the ungated ones.
# The gated flops' clock arrives about 180 ps after the ungated flops', so a
# chain that mixed them needed hold buffers on every step from an ungated
# flop into a gated one (7,713 at the tree's stage, and -66.3 ps left at
# sign-off in run top-S3).
# the slices' chains take the low bits of scan_in, four blocks of its own count
set slice_ports [lsearch -all -glob [lmap term [[$block findInst u_slice0] getITerms] {[$term getMTerm] getName}] {scan_in\[*}]
set first_port  [expr {4 * [llength $slice_ports]}]
set chain_count [expr {[llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]] - $first_port}]
set max_length  500
set row_step    [expr {round(10.0 * $dbu)}]

set by_clock [dict create clk {} ctl_clk {}]
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if {![dict exists $domain $name]} {
    error "scan flop $name has no clock"
  }
  dict lappend by_clock [dict get $domain $name] $flop
}
set control_chains [expr {max(1, ([llength [dict get $by_clock ctl_clk]] + $max_length - 1) / $max_length)}]
set chains_of [dict create clk [expr {$chain_count - $control_chains}] ctl_clk $control_chains]

# A chain never ends on a synchronizer's first stage, which would leave
# scan_out sampling an asynchronous input.
proc synchronizer_input {inst} {
  return [string match *_sync.stage1* [$inst getName]]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain 0
set lengths {}
foreach clock {clk ctl_clk} {
  set members [lsort -integer -index 1 [dict get $by_clock $clock]]
  set count   [llength $members]
  set chains  [dict get $chains_of $clock]
  set per_chain [expr {($count + $chains - 1) / $chains}]
  for {set band 0} {$band < $chains} {incr band} {
    set ordered {}
    foreach flop [lrange $members [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]] {
      lassign $flop inst x y gated
      set row [expr {$y / $row_step}]
      lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}] [expr {1 - $gated}]]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 3 $ordered]
    puts [format "chain %2d  %4d gated, then %4d ungated" [expr {$first_port + $chain}] \
      [llength [lsearch -all -index 3 $ordered 0]] [llength [lsearch -all -index 3 $ordered 1]]]
    set ordered [lmap item $ordered {lindex $item 0}]
    if {[synchronizer_input [lindex $ordered end]]} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }

    set port_bit [expr {$first_port + $chain}]
    set in_port  [$block findBTerm "scan_in\[$port_bit\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_chain$port_bit"]
      $in_port connect $previous
    }
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low, so the port moves to a net of its own,
    # driven through a buffer because the last QN also feeds logic.
    set out_port [$block findBTerm "scan_out\[$port_bit\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    set out_net [odb::dbNet_create $block "scan_out_chain$port_bit"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$port_bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $ordered end] getLocation]
    $buffer setPlacementStatus PLACED

    set first [lindex $ordered 0]
    set last  [lindex $ordered end]
    puts [format "chain %2d  %-7s %4d flops  %s ... %s" $port_bit $clock [llength $ordered] \
      [$first getName] [$last getName]]
    lappend lengths [llength $ordered]
    incr chain
  }
}
puts "scan chains: $lengths"
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $max_length} {
  puts "WARNING: longest chain holds $longest flops, over the limit of $max_length"
}

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

unset_case_analysis [get_ports scan_mode]
repair_design -max_wire_length 100 -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

detailed_placement
optimize_mirroring
check_placement -verbose
check_constrained

save_stage scan
