# ============================================================================
# flat_design.tcl
# Both levels linked flat in sta, with parasitics
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# One corner per session. With several corners defined, read_spef -corner
# left every flat driver without parasitics (209,919 of them in the first
# such runs), and the figures were those of bare pin-to-pin connections.
set corner     $::env(CHECK_CORNER)
set kit_corner $::env(CHECK_KIT_CORNER)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The SRAMs have one typical view, read into every corner.
foreach flavor {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $flavor $kit_corner]
  }
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_256x34} {
  read_liberty $lib_dir/$sram.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach file [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $file]} {
    puts "FAIL $check_name: $file does not exist"
    exit 1
  }
  read_verilog $file
}
link_design spurge_cls

set slices [get_cells -filter "ref_name == cls_slice" *]
if {[llength $slices] != 4} {
  puts "FAIL $check_name: [llength $slices] instances of cls_slice linked, not 4"
  exit 1
}

set top_spef [string map [list CORNER $corner] $::env(TOP_SPEF)]
set slice_spef [string map [list CORNER $corner] $::env(SLICE_SPEF)]
foreach file [list $top_spef $slice_spef] {
  if {![file exists $file]} {
    puts "FAIL $check_name: $file does not exist"
    exit 1
  }
}
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}

# A net that the parasitics miss is timed as a bare pin-to-pin connection,
# which reads far too fast, so any unannotated driver stops the check. Only
# a driver without loads may stand unannotated (the tree's dummy loads and
# unused inputs).
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL $check_name: no parasitic annotation report"
    exit 1
  }
  set listed 0
  set missing {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend missing $name
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  if {$listed != $unannotated} {
    puts "FAIL $check_name: $unannotated unannotated drivers reported, $listed listed"
    exit 1
  }
  if {[llength $missing] > 0} {
    puts "FAIL $check_name: [llength $missing] drivers with loads have no parasitics, such as [lrange $missing 0 4]"
    exit 1
  }
  puts "parasitics: $unannotated drivers unannotated, none of them with a load"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's constraints cover every register once the slices are flat. The
# slice macros take the derate that the slice's own constraints give them.
# With a built tree the constraints are those that the top's sign-off run
# wrote out (CHECK_SDC), whose port budgets count from a top register's
# clock. Read here, the SDC would count them from the ideal clock (before the
# tree) or from the mean over the slices' registers as well.
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" && $::env(CHECK_CLOCKS) eq "propagated"} {
  # written in ns and fF by the sign-off session
  set_cmd_units -time ns -capacitance fF
  read_sdc [string map [list MODE $::env(CHECK_MODE)] $::env(CHECK_SDC)]
  set_cmd_units -time ps -capacitance fF
} else {
  read_sdc $::env(TOP_SDC)
}
set slice_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $slice_srams
set_timing_derate -late -cell_delay 1.10 $slice_srams

# Before the clock tree is built the clocks stay ideal.
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}
