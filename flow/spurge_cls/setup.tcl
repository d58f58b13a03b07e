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
  write_db $build_dir/$stage.odb
}
