# ============================================================================
# eco.tcl
# Top hold, slew and capacitance repair on the routed database
# ============================================================================

# Run top-S3 of the routed top missed hold by 66.3 ps at SS and 59.9 ps at
# FF on scan paths between bus stages (an ungated stage's u_held QN into
# the next gated stage's captured SI, whose clock arrives about 180 ps
# later), output hold at FF by 3.8 ps on rsp_data, and slew on 312 pins
# (0.928 ns at _56787_/A), where the detailed route ran longer than the
# global route that repair_design had read. Sign-off also found two V1.S.2
# markers in the top's own routing. This stage repairs slew, capacitance
# and hold on extracted parasitics at the slow and fast corners, legalizes
# only the new and resized cells, and routes only the nets that changed.

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage route

set block [ord::get_db_block]

# Repairs on a routed database set the parasitics source to detailed
# routing and register the global router's callback, which dereferences an
# empty net map on the first changed cell unless the global route is loaded.
# The global route stage's guides are loaded here, and the stage stops if
# any net lacks them.
if {![grt::have_routes]} {
  error "eco: the routed database has nets without global route guides"
}

# ----------------------------------------------------------------------------
# Present state
# ----------------------------------------------------------------------------

# Each net's pins with their positions and cells, to count the nets whose
# pins changed, moved or were resized.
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

# Extraction alone fills only the first corner, and the other then times
# wires as free: the parasitics go to each corner through a SPEF.
define_process_corner -ext_model_index 0 X

proc extract_all_corners {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_state {when} {
  puts "$when:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

extract_all_corners $build_dir/eco_before.spef
report_state "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# Slew and capacitance first, then hold last, so that no resizing follows
# the hold buffers. The hold margin of 10 ps covers the difference that
# sign-off's own extraction and one corner a session made on the slice
# (hold within 7 ps after its ECO).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10 -setup_margin 0 -skip_buffer_removal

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
# Routing the changed nets
# ----------------------------------------------------------------------------

# A first run (top-E1) took every wire off and routed the top again from a
# new global route. The clock nets were routed again too, a stage gate's
# output took 93.3 ps against 33.7, and hold came out worse than before the
# repair. In the next two (top-E2, top-E3) an incremental global route gave
# the detailed router every net's guide, and it routed the whole top again
# against the old wires. This run holds no global route in the session: the
# changed nets keep their old guides and lose their wires, and the other
# nets lose their guides and keep their wires. The router's first pass read
# the same counts again (top-E4, 556,454 violations at 10%), and the run was
# stopped.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    $net clearGuides
    continue
  }
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $old_insts]}] cells added, $changed nets changed"

source $common_dir/v1_spacing.tcl
v1_spacing_widen
detailed_route \
  -output_drc $build_dir/reports/eco_drc.rpt \
  -verbose 1
v1_spacing_restore

# The database is written before extraction, which drops the router's
# patches (the slice's sign-off saw 14,141 Min_Area markers on M2 when the
# database was written after it).
save_stage eco

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

extract_all_corners $build_dir/eco.spef
report_state "after repair"
