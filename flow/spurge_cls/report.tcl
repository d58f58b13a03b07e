# ============================================================================
# report.tcl
# Timing and size of one stage in one mode
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage [setting STAGE place]
set mode  [setting SIGNOFF_MODE func]
set ::env(SIGNOFF_MODE) $mode

load_stage $stage
estimate_parasitics -placement

set report $build_dir/reports/${stage}_$mode.rpt
set channel [open $report w]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set counts [dict create logic 0 buffer 0 register 0 tap 0 macro 0]
set area [dict create logic 0.0 buffer 0.0 register 0.0 tap 0.0 macro 0.0]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind tap
  } elseif {[dict exists $registers $inst]} {
    set kind register
  } elseif {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
  set size [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  dict set area $kind [expr {[dict get $area $kind] + $size}]
}

puts $channel "Stage $stage, mode $mode"
puts $channel ""
puts $channel [format "%-10s %8s %12s" kind cells "area (um2)"]
foreach kind {register logic buffer tap macro} {
  puts $channel [format "%-10s %8d %12.1f" $kind [dict get $counts $kind] [dict get $area $kind]]
}
set own [expr {[dict get $counts register] + [dict get $counts logic] + [dict get $counts buffer]}]
puts $channel [format "%-10s %8d" "own cells" $own]
puts $channel ""

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

puts $channel [format "%-6s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS"]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $channel [format "%-6s %10.1f %10.1f %10.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $channel ""
close $channel

report_checks -corner slow -path_delay max -group_path_count 8 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

sta::redirect_file_append_begin $report
check_setup -verbose
sta::redirect_file_end

puts "wrote $report"
