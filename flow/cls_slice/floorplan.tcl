# ============================================================================
# floorplan.tcl
# Slice outline, macros, pins and taps
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl

read_db scan.odb

set block [ord::get_db_block]
proc microns {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }
proc snap {value grid} { return [expr {round(ceil($value / $grid - 1e-9) * $grid * 1000) / 1000.0}] }
proc snap_down {value grid} { return [expr {round(floor($value / $grid + 1e-9) * $grid * 1000) / 1000.0}] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization counts macros, and taps take about 1% of the cell area.
# The outline keeps the plan's 160:157 shape for its place in the top's row.
set utilization 0.52
set aspect [expr {157.0 / 160.0}]
set core_area [expr {($cell_area * 1.01 + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_width [snap [expr {sqrt($core_area / $aspect)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]

# The die may not exceed the specification's 30,000 um2. When 52% would
# give more, the core keeps its width and loses whole rows until it fits,
# and utilization rises a little above 52%.
set die_limit 30000.0
while {($core_width + 2 * $margin) * ($core_height + 2 * $margin) > $die_limit} {
  set core_height [expr {round(($core_height - $row_height) * 1000) / 1000.0}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: %.3f x %.3f um, cells %.0f um2, macros %.0f um2" \
  $die_width $die_height $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every fakeram has its pins on the left edge (M4), so R0 faces the pins west
# and MY faces them east. Each macro is found by its master and a name pattern.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

set pointer_width 16.72
set pointer_height 84.0
set row_width 33.25
set row_height_macro 46.8

# The port registers sit in a band under the staging pair, and the pointer
# banks keep a channel to the bitmaps for their address and write pins.
set port_band 12.0
set pointer_channel 10.0

# Macro corners sit on a 2.16 um grid in y, where rows (0.27 um) and M4
# tracks (0.048 um) meet, so that rows are cut cleanly and every pin is on a
# track. In x they sit on the site grid.
set macro_grid_y 2.16
set staging_bottom [snap [expr {$core_bottom + $port_band}] $macro_grid_y]
set pointer_bottom [snap_down [expr {$core_top - $pointer_height}] $macro_grid_y]
set bitmap_bottom [snap_down [expr {$core_top - $row_height_macro}] $macro_grid_y]
set east_row [expr {$core_left + [snap_down [expr {$core_width - $row_width}] $site_width]}]
set east_pointer [expr {$core_left + [snap_down [expr {$core_width - $pointer_width}] $site_width]}]
set leaf_left [expr {$core_left + [snap [expr {$pointer_width + $pointer_channel}] $site_width]}]
set upper_left [expr {$core_left + [snap_down [expr {$core_width - $pointer_width - $pointer_channel - $row_width}] $site_width]}]

# staging halves face the aligner between them
set placements [list \
  fakeram7_64x256 *staging*low*  MY [list $core_left $staging_bottom] \
  fakeram7_64x256 *staging*high* R0 [list $east_row $staging_bottom] \
  fakeram_256x128 *bank*0*       MY [list $core_left $pointer_bottom] \
  fakeram_256x128 *bank*1*       R0 [list $east_pointer $pointer_bottom] \
  fakeram7_64x256 *leaf*         MY [list $leaf_left $bitmap_bottom] \
  fakeram7_64x256 *upper*        R0 [list $upper_left $bitmap_bottom]]

foreach {master pattern orientation location} $placements {
  set inst [find_macro $master $pattern]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %s at %.3f %.3f" [$inst getName] $orientation \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin is on the south edge, in the order of the top's buses from west
# to east. Pins alternate between M3 and M5, and clk sits alone in the middle.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[regexp "^${pattern}(\\\[(\\d+)\\\])?$" $name -> - index]} {
        lappend matched [list $name [expr {$index eq "" ? 0 : $index}]]
      }
    }
    if {![llength $matched]} {
      error "ports_in_order: no port $pattern"
    }
    foreach entry [lsort -integer -index 1 $matched] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

set request  [ports_in_order {in_valid in_ready in_opcode in_page in_line in_class in_tag in_base in_data}]
set return   [ports_in_order {ret_valid ret_slot ret_data}]
set fields   [ports_in_order {rsp_req rsp_grant rsp_class rsp_tag rsp_status rsp_has_data pressure
                              cmd_req cmd_grant cmd_write cmd_addr cmd_mask cmd_slot
                              rst_n scan_en scan_mode scan_in scan_out
                              active busy init_done init_page return_dropped}]
set output   [ports_in_order {dout}]
set ordered  [concat $request $return $fields $output]

set placed_count [llength $ordered]
if {$placed_count + 1 != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - $placed_count - 1}] ports are in no group"
}

set clock_x [snap [expr {$die_width / 2}] 0.048]
set clock_clearance 1.0
set edge_end 2.0
set usable [expr {$die_width - 2 * $edge_end - 2 * $clock_clearance}]
set spacing [expr {$usable / $placed_count}]
set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
set pin_length 0.2

place_pin -pin_name clk -layer M5 -location [list [expr {$clock_x + 0.012}] 0] \
  -pin_size [list 0.024 $pin_length]

set position [expr {$edge_end + $spacing / 2}]
set index 0
foreach name $ordered {
  if {$position > $clock_x - $clock_clearance && $position < $clock_x + $clock_clearance} {
    set position [expr {$position + 2 * $clock_clearance}]
  }
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  lassign [dict get $tracks $layer] offset pitch width
  set x [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width $pin_length]
  set position [expr {$position + $spacing}]
  incr index
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

write_db floorplan.odb
