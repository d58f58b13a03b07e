# ============================================================================
# final.tcl
# Slice fill, hand-off files and routed timing
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/checks.tcl

read_db eco.odb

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

read_timing_views
set clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_wire_models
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
