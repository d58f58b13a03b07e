# ============================================================================
# eco.tcl
# Slice hold, slew and port-buffer repair on the routed database
# ============================================================================

# The routed slice's first sign-off run left a few hold misses on scan
# paths (QN to SI, and scan_in ports straight into SI pins), one at the
# typical corner on in_page[0], clock slews over the limit behind the
# gate copies of more than 8 sinks (now sized at the tree's stage), one pin
# 0.9 ps over the slew limit, and four scan_in
# ports that meet a flop with no buffer between. This stage repairs
# them on extracted parasitics at all three corners, legalizes only the new
# and resized cells, and routes the slice again.

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/checks.tcl

read_db route.odb
read_timing_views {slow SS typical TT fast FF}
set clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_wire_models
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells

set block [ord::get_db_block]


# ----------------------------------------------------------------------------
# Present state
# ----------------------------------------------------------------------------

# Each net's pins with their positions and cells, to find afterwards the
# nets whose pins changed, moved or were resized.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

# The extracted parasitics go to every corner through a SPEF. Extraction
# alone fills only the first, and the other corners then time wires as free.
proc extract_all_corners {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef eco.spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner eco.spef
  }
}

extract_all_corners
puts "before repair:"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_checks -path_delay min -format end -group_path_count 5

# Every signal wire is taken off once the parasitics are read, because the
# slice is routed again below. On a routed database repair_timing would
# switch to parasitics from the global route and register the global
# router's callback: with the guides unloaded the first swap crashed
# (signal 11 in slice-E21), and with them loaded the guides missed pins of
# nets that the route stage had changed (EST-0026, then RSZ-0074 in
# repair_design). Unrouted, the repairs read the extracted parasitics.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "after the wires were taken off:"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Input ports whose net reaches anything but a buffer get one.
set port_buffer [get_lib_cells */BUFx2_ASAP7_75t_R]
set port_buffer [lindex $port_buffer 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name eco_port_[string map {[ _ ] _} [$bterm getName]]
    puts "port buffer on [$bterm getName]"
  }
}

# Setup comes first, by sizing and threshold swaps alone on the routed
# parasitics, so that hold is repaired last on what setup left. In run
# slice-E9 the routed slice read -11.6 ps at SS on 17 endpoints of the page
# loop's row buffer (u_page_loop.freed[4] through the buddy merge logic into
# g_buffer[0].upper[184]), and the ECO's new route took 3.5 ps more in
# slice-E8. The margin covers that route. In slice-E12 repair left +20.5 ps,
# the new route gave back 22.4 ps and sign-off's extraction read -5.0 ps
# (slice-S17), on rst_n into the page loop's gate enables.
repair_timing -setup -setup_margin 35 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal
report_worst_slack -max

repair_design -slew_margin 5
# The margin covers what the new route below takes from hold: with 8 ps,
# the ECO's own report read -5.3 ps after the route and sign-off -9.0 ps at
# FF on ret_data (run slice-S10), 17 ps under the margin.
repair_timing -hold -hold_margin 20 -setup_margin 0 -skip_buffer_removal

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# The database holds no global route, so an incremental one routed every
# net afresh, and the detailed router then met the old wires of all of them
# (785,672 violations in its first pass). Every signal wire is taken off
# and the slice is routed again from a new global route.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $old_insts]}] cells added, $changed nets changed"

# The hold buffers crowd the rows around the registers they serve.
# Slice-E11 (commit e6c2612, the same flow as slice-E10 on another machine,
# whose routed slice came out otherwise) inserted 5,365 of them where
# slice-E9 had 4,595, and the route at an adjustment of 0.25 stopped with
# 597 overflows (GRT-0116) in 2.9 million tracks, the tool asking for a
# lower adjustment. The route is then made again at 0.15, and the detailed
# route, checked by sign-off's routing check, has the last word on any
# overflow left.
set_global_routing_layer_adjustment M2-M6 0.25
if {[catch {global_route -congestion_iterations 30 -verbose \
              -congestion_report_file eco_congestion.rpt} message]} {
  puts "eco: global route at an adjustment of 0.25 failed: $message"
  set_global_routing_layer_adjustment M2-M6 0.15
  global_route -congestion_iterations 30 -verbose -allow_congestion \
    -congestion_report_file eco_congestion_retry.rpt
}

source $::env(FLOW_COMMON)/v1_spacing.tcl
v1_spacing_widen
detailed_route \
  -output_drc eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
v1_spacing_restore

# The database is written before extraction, which drops the router's
# patches (14,141 Min_Area markers on M2 in sign-off when written after).
write_db eco.odb

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

extract_all_corners
puts "after repair:"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_checks -path_delay min -format end -group_path_count 5
report_tns -max
report_check_types -max_slew -max_capacitance -violators
