# ============================================================================
# bumps.tcl
# Bump feed points on the M9 mesh for IR analysis
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# Bumps stand on a 50 um pitch, VDD and VSS alternating in a checkerboard.
# A bump's 16 um pad feeds every M9 strap of its net that it covers, at
# three points along the strap.
set bump_pitch 50.0
set pad_size   16.0
set along      {-6.0 0.0 6.0}

set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set offset_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set offset_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      dict lappend straps $net_name $centre
    }
  }
  dict set straps $net_name [lsort -real -unique [dict get $straps $net_name]]
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

set points [dict create VDD {} VSS {}]
set bumps  [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$offset_x + $column * $bump_pitch}]
    set y [expr {$offset_y + $row * $bump_pitch}]
    set fed 0
    foreach strap [dict get $straps $net] {
      if {abs($strap - $x) > $pad_size / 2} continue
      foreach step $along {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
      }
      incr fed
    }
    if {!$fed} {
      error [format "the %s bump at (%.1f, %.1f) covers no M9 strap of its net" $net $x $y]
    }
    dict incr bumps $net
  }
}

set output [setting BUMPS_FILE $flow_dir/bumps.toml]
set channel [open $output w]
puts $channel "# Written by flow/spurge_cls/bumps.tcl from the power grid."
puts $channel [format "# %d VDD and %d VSS bumps at %.0f um pitch, %.0f um pads." \
  [dict get $bumps VDD] [dict get $bumps VSS] $bump_pitch $pad_size]
puts $channel ""
puts $channel "\[power.sources\]"
foreach net {VDD VSS} {
  puts $channel "$net = \["
  puts $channel "  [join [dict get $points $net] ",\n  "],"
  puts $channel "\]"
}
close $channel
puts "wrote $output: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps"
