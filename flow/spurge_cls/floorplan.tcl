# ============================================================================
# floorplan.tcl
# Outline, slice row, directory macro and rows of the top
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_top_physical_views
read_top_timing_views
read_verilog $netlist
link_design spurge_cls
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# snap a length in microns down to a multiple of step
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set slice_master [[ord::get_db] findMaster cls_slice]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# The strip height is set by the buses along it, not by its cells: about
# 2,240 wires cross any vertical cut, which is half of the M4 and M6 tracks
# in 120 um. The width follows from the slice row and the 2.5:1 aspect ratio.
set row_height    0.27
set site_width    0.054
set aspect        2.5
set channel       10.0
set channel_limit 12.0
set strip_min     120.0
set side_min      10.0
set margin        1.35

set row_length [expr {4 * $slice_width + 3 * $channel + 2 * ($side_min + $margin)}]
set die_height [expr {max($slice_height + $strip_min + 2 * $margin, $row_length / $aspect)}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set die_width  [expr {round($aspect * $die_height / $site_width) * $site_width}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Slice origins sit on a 0.432 um grid, a common multiple of the site and of
# the M3 and M5 pitches, so that their south pins stay on the top's tracks.
set macro_grid  0.432
set core_top    [expr {$die_height - $margin}]
set slice_y     [expr {$margin + [snap [expr {$core_top - $slice_height - $margin}] $row_height]}]
set slice_pitch [expr {round(($slice_width + $channel) / $macro_grid) * $macro_grid}]
set row_span    [expr {3 * $slice_pitch + $slice_width}]
set first_x     [expr {round(($die_width - $row_span) / 2 / $macro_grid) * $macro_grid}]

set slices {}
foreach slice [get_cells -filter "ref_name == cls_slice" *] {
  lappend slices [get_full_name $slice]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
  error "expected four cls_slice instances, found [llength $slices]"
}

set actual_channel [expr {$slice_pitch - $slice_width}]
if {$actual_channel > $channel_limit} {
  error [format "channels of %.3f um are over the limit of %.1f um" $actual_channel $channel_limit]
}

set slice_x {}
foreach slice $slices {
  set x [expr {$first_x + [llength $slice_x] * $slice_pitch}]
  lappend slice_x $x
  place_inst -name $slice -origin [list $x $slice_y] -orientation R0 -status FIRM
}

# ----------------------------------------------------------------------------
# Directory macro
# ----------------------------------------------------------------------------

# The directory stands in the south half of the strip under the channel
# between the middle slices, with its pin edge facing the router to the
# west. Set 4 um under the slices, it blocked M1 to M4 where the buses from
# all four slices meet, and global routing overflowed on both its sides
# from 60 to 120 um; the south half carries far fewer wires. Its y sits on
# a 2.16 um grid, where rows and M4 tracks coincide.
set directory        [lindex [get_cells -hierarchical -filter "ref_name == fakeram7_256x34" *] 0]
set directory_master [[ord::get_db] findMaster fakeram7_256x34]
set directory_width  [microns [$directory_master getWidth]]
set directory_height [microns [$directory_master getHeight]]
set directory_floor  13.0

set channel_middle [expr {([lindex $slice_x 1] + $slice_width + [lindex $slice_x 2]) / 2}]
set directory_x    [snap [expr {$channel_middle - $directory_width / 2}] $macro_grid]
set directory_y    [expr {[snap [expr {$margin + $directory_floor}] 2.16] + 2.16}]
place_inst -name [get_full_name $directory] -origin [list $directory_x $directory_y] \
  -orientation R0 -status FIRM

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Rows in the channels and east of the last slice would only collect
# stray logic, so they are removed. The west margin keeps its rows for the
# clock trunk's buffers.
# Each slice has 1,774 pins on its south edge. Cells in the rows right
# under them, mostly the repeaters that repair sets beside each pin, took
# the horizontal tracks where those pins' wires fan out, and global routing
# overflowed there. The rows of a 12 um band under the slices are removed,
# so that band is left to the wires. At 8 um the band still overflowed.
set fanout_band 12.0
set strip_top   [expr {$slice_y - $halo}]
set band_bottom [expr {$slice_y - $fanout_band}]
set west_end    [lindex $slice_x 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [microns [$box yMin]]
  if {($row_y >= $strip_top && [microns [$box xMin]] >= $west_end)
      || ($row_y >= $band_bottom && $row_y < $strip_top)} {
    odb::dbRow_destroy $row
  }
}

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# Logic stays out of the west margin, which the clock trunk uses.
create_blockage -soft -region [list $margin $strip_top $west_end $core_top]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $flow_dir/pins.tcl

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

check_macros

puts [format "die %.3f x %.3f um, strip %.2f um tall, channels %.3f um" \
  $die_width $die_height [expr {$slice_y - $margin}] $actual_channel]
foreach slice $slices x $slice_x {
  puts [format "%s at (%.3f, %.3f)" $slice $x $slice_y]
}
puts [format "%s at (%.3f, %.3f)" [get_full_name $directory] $directory_x $directory_y]

save_stage floorplan
