# ============================================================================
# cts.tcl
# Clock trunk, leaf trees and post-tree repair of the top
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $common_dir/clock_gates.tcl
source $common_dir/scan_order.tcl
source [file dirname [info script]]/chain_order.tcl

load_stage scan

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre_of {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set row_height 0.27
set site_width 0.054
set margin     1.35

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cls_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set slice_bottom [microns [[[$block findInst [lindex $slices 0]] getBBox] yMin]]
# The trunk runs just below the band under the slices that placement keeps
# free for their pins' wires (flow/spurge_cls/place.tcl).
set trunk_y [expr {$slice_bottom - 13.5}]

set slice_latency [slice_latency]

# ----------------------------------------------------------------------------
# Present clock sinks
# ----------------------------------------------------------------------------

# Buffers that placement put on the clock net are taken out, so that the
# trunk starts from the bare port net.
proc collect_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      lappend sinks {*}[collect_sinks $next]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $next
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set sinks [collect_sinks $clock_net]
foreach iterm $sinks {
  $iterm disconnect
}
puts "clk sinks at the top: [llength $sinks]"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set trunk_width  [microns [$trunk_master getWidth]]
set trunk_buffers {}

proc trunk_buffer {name x y input} {
  global block trunk_master trunk_width site_width row_height margin trunk_buffers
  set inst [odb::dbInst_create $block $trunk_master $name]
  set x [expr {$margin + round(($x - $trunk_width / 2 - $margin) / $site_width) * $site_width}]
  set row [expr {int(floor(($y - $margin) / $row_height))}]
  set y [expr {$margin + $row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  lappend trunk_buffers $inst
  return $output
}

# A run of trunk buffers from one point to another, one every 150 um or
# less, each driving the next. The last buffer stands at the end point.
# The trunk's wires are twice the default width (below), which halves
# their resistance per um, so a repeater drives about half as far again as
# on default wire for the same slew. At 90 um the buffers' own delay set
# the trunk's delay: each stage of top-M took 44 to 50 ps on the placement
# estimate, about 0.53 ps/um.
proc trunk_run {name from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / 150.0)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set net [trunk_buffer ${name}_$step $x $y $net]
  }
  return $net
}

# The trunk drops down the west margin from the corner pin, runs east
# along the top of the strip to its middle and splits there into a west
# and an east half, so that both halves see the same trunk length.
lassign [centre_of [[lindex [$clock_port getBPins] 0] getBBox]] pin_x pin_y
set west_x  4.0
set quarter [expr {$die_width / 4}]
set middle  [expr {$die_width / 2}]

set root_net   [trunk_buffer clk_trunk_root $west_x [expr {$pin_y - 1.0}] $clock_net]
set corner_net [trunk_run clk_trunk_west_margin [list $west_x [expr {$pin_y - 1.0}]] \
  [list $west_x $trunk_y] $root_net]
set middle_net [trunk_run clk_trunk_strip [list $west_x $trunk_y] [list $middle $trunk_y] $corner_net]
set half_net [dict create \
  west [trunk_run clk_trunk_west [list $middle $trunk_y] [list $quarter $trunk_y] $middle_net] \
  east [trunk_run clk_trunk_east [list $middle $trunk_y] [list [expr {3 * $quarter}] $trunk_y] $middle_net]]

# ----------------------------------------------------------------------------
# Slice taps
# ----------------------------------------------------------------------------

# Each slice gate stands under its slice's clock pin and hangs on the half's
# trunk net with no tree below it. The strip's registers sit one tap buffer
# and a tree deeper, which roughly offsets the slice's own latency.
set slice_gates {}
foreach slice $slices {
  set clock_pin [[$block findInst $slice] findITerm clk]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  lassign [centre_of [$clock_pin getBBox]] clock_x clock_y
  set half [expr {$clock_x < $middle ? "west" : "east"}]
  set width [microns [[$gate getMaster] getWidth]]
  set x [expr {$margin + round(($clock_x - $width / 2 - $margin) / $site_width) * $site_width}]
  set row [expr {int(floor(($trunk_y - 1.0 - $margin) / $row_height))}]
  $gate setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round(($margin + $row * $row_height) * $dbu)}]
  [$gate findITerm CLK] connect [dict get $half_net $half]
  lappend slice_gates $gate

  # The RTL's gate is an ICGx1, too weak for the slice's clock pin on its
  # own. It takes the strongest gate, which drives the pin with no buffer
  # after it: on top-M's scan database the slices' flops then came 63 ps
  # earlier on the placement estimate (trial ct-trunk).
  $gate swapMaster [$db findMaster ICGx8DC_ASAP7_75t_R]
  [$clock_pin getNet] setSigType CLOCK
  puts [format "%-9s gate at %.1f um on the %s half" $slice $clock_x $half]
}

# ----------------------------------------------------------------------------
# Strip tap
# ----------------------------------------------------------------------------

# Every sink of the strip hangs on one tap at the middle of the trunk, so
# that the tree builder balances the whole strip as one tree. With a tap on
# each half, the east half (60% of the sinks) took a level more and reached
# its registers about 90 ps after the west.
set strip_net [trunk_buffer clk_strip_middle $middle [expr {$trunk_y - 1.5}] $middle_net]
set strip_sinks 0
foreach iterm $sinks {
  if {[lsearch -exact $slice_gates [$iterm getInst]] >= 0} continue
  $iterm connect $strip_net
  incr strip_sinks
}
puts "strip tap at $middle um: $strip_sinks sinks"

# ----------------------------------------------------------------------------
# Legalize the trunk
# ----------------------------------------------------------------------------

detailed_placement
foreach inst [concat $trunk_buffers $slice_gates] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The strip's clock gates are split by location into copies of at most 24
# sinks within 30 um that drive their registers directly
# (flow/common/clock_gates.tcl), which brings each gate's clock within one
# gate delay of its registers' and so lengthens the budget of its enable.
# Split by count alone, one copy kept three registers over 114 um, and its
# clock slew reached 327.6 ps at TT. Trees are then built below the strip
# tap, whose sinks are the gates and the ungated registers, and on ctl_clk.
# The trunk and the slice gates' single-pin nets are left as placed.
lassign [::clock_gates::split 24 $slice_gates 30] gates_before gates_after
puts "strip clock gates: $gates_before split into $gates_after"

# A gate with few sinks spread over the strip is not split by count. The
# register file's capture gate drove 21 registers over 243 um and gave a
# clock slew of 310 ps at TT. Copies whose sinks span more than 40 um are
# split again, into as many parts as the span needs.
set wide_limit 40.0
set wide_split 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $slice_gates $gate] >= 0} continue
  set out [[$gate findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      lassign [::clock_gates::sink_position $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $sinks] < 2} continue
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span <= $wide_limit} continue
  set parts [expr {min([llength $sinks], int(ceil($span / $wide_limit)))}]
  set per_part [expr {int(ceil([llength $sinks] / double($parts)))}]
  set clusters [::clock_gates::bisect $sinks $per_part]
  set index 0
  foreach cluster $clusters {
    set master [::clock_gates::master_for [llength $cluster]]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $master
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_wide$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$out getName]_wide$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        $sink disconnect
        $sink connect $net
      }
    }
    lassign [::clock_gates::centre $cluster] x y
    $copy setLocation [expr {int($x - [[$copy getMaster] getWidth] / 2)}] \
      [expr {int($y - [[$copy getMaster] getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr wide_split [expr {$index - 1}]
  puts [format "wide gate %s: %d sinks over %.0f um in %d parts" [$gate getName] [llength $sinks] $span $index]
}
puts "wide gates: $wide_split copies added"

# ----------------------------------------------------------------------------
# Scan chains by clock branch
# ----------------------------------------------------------------------------

# The scan stage ordered each chain by location before the gates were split,
# so SI nets joined flops of different copies. On top-L's scan database the
# tree stage found 8,548 hold endpoints and inserted 9,880 hold buffers with
# that order, and 4,655 and 5,939 with the chains reordered here.
set scan_ports [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set slice_ports [lsearch -all -glob [lmap term [[$block findInst u_slice0] getITerms] {[$term getMTerm] getName}] {scan_in\[*}]
set first_port [expr {4 * [llength $slice_ports]}]
lassign [order_top_chains_by_clock $first_port [expr {$scan_ports - $first_port}] 10.0] lengths joined removed
puts "scan chains by clock: $lengths, $joined links within one clock net, $removed buffers removed"

# Gates of more than four sinks take the strong variants, as in the
# slice's ECO, whose output slew at 23 to 46 fF is about half as long. An
# ICGx2 with five to eight sinks gave up to 294 ps of slew at SS.
set stronger [dict create ICGx2_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R \
                          ICGx3_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R \
                          ICGx4_ASAP7_75t_R ICGx8DC_ASAP7_75t_R]
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {![dict exists $stronger $master] || [lsearch -exact $slice_gates $gate] >= 0} continue
  set gate_sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr gate_sinks
    }
  }
  if {$master eq "ICGx2_ASAP7_75t_R" && $gate_sinks <= 4} continue
  $gate swapMaster [$db findMaster [dict get $stronger $master]]
}

# The copies of a gate share its enable net, which now runs from one cell
# to gates up to 60 um apart. On top-AA's extracted parasitics such a net
# carried 41.6 fF of wire from an OR3x1, and its slew reached 0.681 ns at
# SS; repair_design at the global route left those drivers as they were
# (trial top-K2, 794 ps), while on the extracted database it swapped the
# OR3x1 for an OR3x4 and the slew fell to 182 ps. A driver of a shared
# enable net takes its x4 variant here, before any repair.
set enable_drivers 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $slice_gates $gate] >= 0} continue
  set enable [[$gate findITerm ENA] getNet]
  if {$enable eq "NULL"} continue
  set gate_loads 0
  foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gate_loads
    }
  }
  if {$gate_loads < 2} continue
  set driver [$enable getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)x(1|2|p33|p5|p67)(f?)_(ASAP7_75t_[LR])$} $name -> base size f flavor]} continue
  set strong [$db findMaster "${base}x4${f}_$flavor"]
  if {$strong eq "NULL"} {
    set strong [$db findMaster "${base}x4_$flavor"]
  }
  if {$strong eq "NULL"} continue
  $inst swapMaster $strong
  incr enable_drivers
}
puts "shared enable drivers upsized: $enable_drivers"
set leaf_nets [list [$strip_net getName] [[[$block findBTerm ctl_clk] getNet] getName]]

set_wire_models
clock_tree_synthesis \
  -clk_nets $leaf_nets \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 20 \
  -repair_clock_nets
::clock_gates::reconnect_dropped
set_propagated_clock [all_clocks]

# The trunk's nets, from the clock port to the slices' clock pins and to the
# strip tap, take a non-default rule of twice the width at twice the
# spacing on M4 to M7, the clock's layers. The tree below the strip tap
# keeps default wires. The placement estimate here does not see the rule;
# the routed extraction does.
create_ndr -name clk_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
set trunk_nets [list $clock_net]
foreach inst [concat $trunk_buffers $slice_gates] {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set net [$output getNet]
  if {$net ne "NULL" && [$net getName] ne [$strip_net getName]} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
}
puts "trunk nets with the wide rule: [llength $trunk_nets]"

# ----------------------------------------------------------------------------
# Ungated registers against the gates
# ----------------------------------------------------------------------------

# The tree builder takes the gates for macros and builds the ungated
# registers a tree of their own, which it pads to the gates' insertion
# delay but not to their registers': the ungated ones came 120 ps early.
# Buffers go in at the root of that tree until its mean arrival is within
# 8 ps of the gated registers'.
estimate_parasitics -placement
set arrivals [dict create gated {} ungated {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {[string match *ctl_clk* [$net getName]]} continue
  set driver [[[[$net getFirstOutput] getInst] getMaster] getName]
  set kind [expr {[string match ICG* $driver] ? "gated" : "ungated"}]
  dict lappend arrivals $kind [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set shift [expr {[mean_of [dict get $arrivals gated]] - [mean_of [dict get $arrivals ungated]]}]
puts [format "mean arrival: gated %.1f ps, ungated %.1f ps" \
  [mean_of [dict get $arrivals gated]] [mean_of [dict get $arrivals ungated]]]

set delay_master [$db findMaster BUFx4_ASAP7_75t_R]
set regs_root [$block findNet [$strip_net getName]_regs]
if {$regs_root ne "NULL" && $shift > 8.0} {
  foreach iterm [$regs_root getITerms] {
    if {[$iterm isInputSignal]} {
      set probe [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      break
    }
  }
  set start [get_property $probe arrival_max_rise]
  lassign [[[$regs_root getFirstOutput] getInst] getLocation] x y
  set added 0
  while {[get_property $probe arrival_max_rise] - $start < $shift - 8.0 && $added < 20} {
    incr added
    set driver [$regs_root getFirstOutput]
    # A buffer and its net never share a name: in SPEF, "x:10" is pin 10 of
    # instance x wherever an instance x exists, and node 10 of net x only
    # where none does.
    set delay_name [$regs_root getName]_delay$added
    set link [odb::dbNet_create $block ${delay_name}_net]
    $link setSigType CLOCK
    $driver disconnect
    $driver connect $link
    set buffer [odb::dbInst_create $block $delay_master $delay_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $regs_root
    estimate_parasitics -placement
  }
  puts [format "ungated tree: %d delay buffers, %.1f ps later" $added \
    [expr {[get_property $probe arrival_max_rise] - $start}]]
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival at the port registers, so
# the SDC is read again now that the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clocks clk -digits 1
report_two_levels $slice_latency

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_checks -path_delay max -format full_clock_expanded -group_path_count 1 -digits 1
detailed_placement
estimate_parasitics -placement

# The copies share their enable and scan_en nets with the gate they came
# from, so those nets now run the length of the strip from one driver
# (scan_en reached 1.98 ns of slew at the gates' SE pins). They are buffered
# again here, before timing repair.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 10 -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_two_levels $slice_latency

save_stage cts
