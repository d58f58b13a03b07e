# ============================================================================
# setup.tcl
# Paths and views of the top level with its slices
# ============================================================================

set flow_dir     [file normalize [file dirname [info script]]]
set project_root [file normalize $flow_dir/../..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set build_dir [setting BUILD_DIR [pwd]]
set sdc_file  [setting TOP_SDC $project_root/constraints/spurge_cls.sdc]
set netlist   [setting SYNTH_NETLIST $build_dir/synth.v]

set slice_dir   $project_root/build/flow/cls_slice
set slice_views [setting SLICE_VIEWS \
  "$slice_dir/cls_slice.lef $slice_dir/cls_slice_slow.lib $slice_dir/cls_slice_fast.lib"]
lassign $slice_views slice_lef slice_slow_lib slice_fast_lib

file mkdir $build_dir/reports

set common_dir [setting FLOW_COMMON $project_root/flow/common]
source $common_dir/platform.tcl
source $common_dir/checks.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_top_physical_views {} {
  global slice_lef
  read_physical_views
  read_lef $slice_lef
}

proc read_top_timing_views {} {
  global slice_slow_lib slice_fast_lib
  read_timing_views
  read_liberty -corner slow $slice_slow_lib
  read_liberty -corner fast $slice_fast_lib
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {stage} {
  global build_dir sdc_file
  read_top_timing_views
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  set_wire_models
}

proc save_stage {stage} {
  global build_dir
  check_names
  write_db $build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Clock arrival over both levels
# ----------------------------------------------------------------------------

# The slice view's clock-tree arcs give its internal insertion delay (ps).
# A view written before the slice has a tree shows none (minimum 0), and
# the specification's mean figure for a slice stands in until one arrives.
proc slice_latency {} {
  global slice_slow_lib
  set channel [open $slice_slow_lib]
  set text [read $channel]
  close $channel
  set arc {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}
  set tree_delay [dict create]
  foreach kind {min max} {
    if {[regexp [format $arc $kind] $text -> value]} {
      dict set tree_delay $kind $value
    }
  }
  if {[dict exists $tree_delay min] && [dict get $tree_delay min] > 0} {
    set latency [expr {([dict get $tree_delay min] + [dict get $tree_delay max]) / 2.0}]
    puts [format "slice internal latency %.1f ps, from the slice view" $latency]
  } else {
    set latency 150.0
    puts [format "slice internal latency %.1f ps, planned, as the slice view has no tree" $latency]
  }
  return $latency
}

# Insertion delay and skew of clk at the slow corner, counting each slice's
# flops at its clock pin's arrival plus the slice's own latency (ps).
proc report_two_levels {slice_latency} {
  set top {}
  set slices {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set arrival [expr {[dict get $corners slow] * 1e12}]
    if {[[[$pin instance] cell] name] eq "cls_slice"} {
      lappend slices [expr {$arrival + $slice_latency}]
    } else {
      lappend top $arrival
    }
  }
  set all [concat $top $slices]
  puts [format "clk top registers  %5d  %6.1f to %6.1f ps" [llength $top] \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
  puts [format "clk slice flops    %5d  %6.1f to %6.1f ps (%.1f ps inside)" [llength $slices] \
    [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices] $slice_latency]
  puts [format "clk both levels    insertion %6.1f ps, skew %6.1f ps" \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
