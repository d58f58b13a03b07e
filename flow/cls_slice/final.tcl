# ============================================================================
# final.tcl
# Slice fill, hand-off files and routed timing
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/checks.tcl

read_db eco.odb
read_timing_views
set clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_wire_models
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Last hold misses: clock leaf buffers of the capturing registers
# ----------------------------------------------------------------------------

# After the ECO's new route a few hold misses of about a picosecond can
# remain at the fast corner. In slice-E9 they all sat behind one leaf buffer
# whose net ran 64 ps late at the fast corner (clkbuf_leaf_133_clk, -0.64 ps
# on u_return_buffer.g_entry[0].data[25] in sign-off run slice-S13). An RVT
# leaf buffer ahead of a register that misses hold takes the LVT flavor of
# the same cell, which has the same layout, so no wire moves. A swap stays
# only if the worst hold gets better and setup keeps its slack and stays
# positive.
foreach corner {slow fast} {
  read_spef -corner $corner eco.spef
}

proc worst_slack_of {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $side path found"
  }
  return [get_property [lindex $paths 0] slack]
}

# the clock net's driver behind a register's clock pin, through one gate copy
proc leaf_buffer {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach step {gate buffer} {
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} { return $driver }
    if {![string match ICG* $master]} { return "" }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

set swaps 0
set setup_before [worst_slack_of max]
for {set round 0} {$round < 10} {incr round} {
  set hold_before [worst_slack_of min]
  if {$hold_before >= 0} break
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max 0] {
    set pin [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set buffer [leaf_buffer $inst]
    if {$buffer ne "" && [string match *_ASAP7_75t_R [[$buffer getMaster] getName]]
        && [lsearch -exact $candidates $buffer] < 0} {
      lappend candidates $buffer
    }
  }
  if {![llength $candidates]} break
  set buffer [lindex $candidates 0]
  set old [[$buffer getMaster] getName]
  set new [string map {_ASAP7_75t_R _ASAP7_75t_L} $old]
  replace_cell [get_cells [$buffer getName]] $new
  set hold_after [worst_slack_of min]
  set setup_after [worst_slack_of max]
  if {$hold_after > $hold_before && $setup_after >= min($setup_before, 0.0) && $setup_after > 0} {
    puts [format "leaf swap: %s %s -> %s, hold %.2f -> %.2f, setup %.2f" [$buffer getName] \
      $old $new $hold_before $hold_after $setup_after]
    incr swaps
  } else {
    replace_cell [get_cells [$buffer getName]] $old
    puts [format "leaf swap refused: %s, hold %.2f -> %.2f, setup %.2f" [$buffer getName] \
      $hold_before $hold_after $setup_after]
    break
  }
}
puts "leaf swaps: $swaps"

# ----------------------------------------------------------------------------
# Last setup misses: threshold swaps on the data path
# ----------------------------------------------------------------------------

# The ECO's new route can leave a few setup misses at SS, which its own
# repair on the earlier wires did not see. In slice-E18 the ECO repaired to
# +35.1 ps on its estimate and the route then read -18.3 ps on 14
# endpoints of command-queue entry 11 (run slice-S23), from the page loop's
# loop_line through a NAND2x1 at the end of a 38-sink buffer net. An RVT
# cell on the worst path takes the LVT flavor of the same cell, which has
# the same layout, so no wire moves. The cell with the longest arc goes
# first. A swap stays only if the endpoint's slack gets better and the worst
# hold at every corner stays at 5 ps or more; the loop ends at +8 ps.
# Swaps on port paths move the slice's timing views: in a trial on
# slice-E18's ECO database they moved the setup and hold arcs of
# cmd_grant and ret_valid by up to 17 ps. One of the misses, ret_valid into
# the return buffer's data gates, is such a path, so port paths are not
# spared.
proc path_of_endpoint {pin} {
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  return [lindex $paths 0]
}
proc setup_swaps {setup_target hold_floor} {
  set setup_swaps 0
  set refused {}
  for {set round 0} {$round < 300} {incr round} {
    set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    set slack_before [get_property $worst slack]
    if {$slack_before >= $setup_target} break
    set endpoint [get_property $worst endpoint]
    # the data path's RVT cells with an LVT twin, by arc delay
    set arcs {}
    set last_arrival ""
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [$pin instance]
      if {$last_arrival ne "" && ![$pin is_top_level_port] && [$pin is_driver]} {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set twin [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
        if {[string match *_ASAP7_75t_R $master] && ![string match SDF* $master]
            && [llength [get_lib_cells -quiet */$twin]]
            && [lsearch -exact $refused [$inst getName]] < 0} {
          lappend arcs [list [expr {$arrival - $last_arrival}] $inst $master $twin]
        }
      }
      set last_arrival $arrival
    }
    if {![llength $arcs]} {
      puts [format "setup swap: no candidate left on %s (%.2f ps)" [get_full_name $endpoint] \
        $slack_before]
      break
    }
    lassign [lindex [lsort -real -decreasing -index 0 $arcs] 0] delay inst old new
    replace_cell [get_cells [$inst getName]] $new
    set slack_after [get_property [path_of_endpoint $endpoint] slack]
    set hold_after [worst_slack_of min]
    if {$slack_after > $slack_before && $hold_after >= $hold_floor} {
      puts [format "setup swap: %s %s -> %s, %s %.2f -> %.2f ps, hold %.2f ps" [$inst getName] \
        $old $new [get_full_name $endpoint] $slack_before \
        $slack_after $hold_after]
      incr setup_swaps
    } else {
      replace_cell [get_cells [$inst getName]] $old
      lappend refused [$inst getName]
      puts [format "setup swap refused: %s, %.2f -> %.2f ps, hold %.2f ps" [$inst getName] \
        $slack_before $slack_after $hold_after]
    }
  }
  return $setup_swaps
}
set setup_swaps [setup_swaps 8.0 5.0]
puts [format "setup swaps: %d, worst setup %.2f ps, worst hold %.2f ps" $setup_swaps \
  [worst_slack_of max] [worst_slack_of min]]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold flavor's rows need its own fill (DPL-0050 otherwise).
set fill_cells {}
foreach flavor $threshold_flavors {
  set tag [string map {VT ""} $flavor]
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_names

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db final.odb
write_def final.def
write_verilog final.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef final.spef
foreach corner {slow fast} {
  read_spef -corner $corner final.spef
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_clock_skew

# register clock arrivals, SRAMs and gates left out
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    set values [lsort -real $values]
    puts [format "latency %s %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $clock $corner \
      [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]]
  }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1
report_design_area
