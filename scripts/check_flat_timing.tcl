# ============================================================================
# check_flat_timing.tcl
# Setup and hold across both levels, one mode
# ============================================================================

set check_name "check_flat_timing $::env(CHECK_MODE) $::env(CHECK_CORNER)"
source [file dirname [info script]]/flat_design.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops

# Setup is judged at the slow corner and hold at every corner.
set judge_setup [expr {$kit_corner eq "SS"}]
set figures {}
set passed 1
if {$judge_setup} {
  set setup [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  lappend figures [format "setup %+.1f ps (TNS %.1f ps)" $setup $setup_tns]
  set passed [expr {$setup >= 0.0}]
  report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
}
set hold [worst_slack -min]
lappend figures [format "hold %+.1f ps" $hold]
set passed [expr {$passed && $hold >= 0.0}]
report_checks -path_delay min -group_path_count 3 -digits 1

puts "[expr {$passed ? "PASS" : "FAIL"}] $check_name: [join $figures {, }]"
exit [expr {!$passed}]
