# ============================================================================
# check_power.tcl
# Idle and quarter-load standard-cell power against full load
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set idle_limit 15.0
set quarter_limit 40.0

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

foreach flavor {RVT LVT SLVT} {
  foreach pattern {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
                   OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                   SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $flavor]
  }
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_256x34} {
  read_liberty $lib_dir/$sram.lib
}

foreach file [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST) $::env(SLICE_SPEF) $::env(TOP_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL check_power: $file does not exist"
    exit 1
  }
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design spurge_cls

read_spef $::env(TOP_SPEF)
foreach slice [get_cells -filter "ref_name == cls_slice" *] {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

# Standard-cell power is the total less the macros.
proc cell_power {vcd} {
  if {![file exists $vcd]} {
    puts "FAIL check_power: $vcd does not exist"
    exit 1
  }
  read_vcd -scope $::env(CHECK_SCOPE) $vcd
  with_output_to_variable report {
    report_power -digits 6
  }
  puts $report
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro]} {
    puts "FAIL check_power: report_power for $vcd not read"
    exit 1
  }
  return [expr {1e3 * ($total - $macro)}]
}

set full [cell_power $::env(FULL_VCD)]
set quarter [cell_power $::env(QUARTER_VCD)]
set idle [cell_power $::env(IDLE_VCD)]
if {$full <= 0.0} {
  puts "FAIL check_power: full-load standard-cell power is $full mW"
  exit 1
}

set idle_share [expr {100.0 * $idle / $full}]
set quarter_share [expr {100.0 * $quarter / $full}]
set passed [expr {$idle_share <= $idle_limit && $quarter_share <= $quarter_limit}]
puts [format "%s check_power: idle %.1f%% (at most %.0f%%), quarter %.1f%% (at most %.0f%%) of full load %.2f mW, standard cells at TT" \
  [expr {$passed ? "PASS" : "FAIL"}] $idle_share $idle_limit $quarter_share $quarter_limit $full]
exit [expr {!$passed}]
