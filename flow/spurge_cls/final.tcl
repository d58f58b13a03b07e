# ============================================================================
# final.tcl
# Fill, final database and timing of the routed top
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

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
check_names

write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_two_levels [slice_latency]
report_check_types -max_slew -max_capacitance -max_fanout -violators
