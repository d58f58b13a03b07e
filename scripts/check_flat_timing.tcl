# ============================================================================
# check_flat_timing.tcl
# Setup and hold across both levels, one mode
# ============================================================================

set check_name "check_flat_timing $::env(CHECK_MODE)"
source [file dirname [info script]]/flat_design.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops

set slow [lindex [dict keys $corners] 0]
set setup [worst_slack -corner $slow -max]
set setup_tns [total_negative_slack -corner $slow -max]
set figures [list [format "setup %+.1f ps (TNS %.1f ps) at %s" $setup $setup_tns $slow]]
set passed [expr {$setup >= 0.0}]
foreach corner [dict keys $corners] {
  set hold [worst_slack -corner $corner -min]
  lappend figures [format "hold %+.1f ps at %s" $hold $corner]
  set passed [expr {$passed && $hold >= 0.0}]
}

report_checks -corner $slow -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
foreach corner [dict keys $corners] {
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}

puts "[expr {$passed ? "PASS" : "FAIL"}] $check_name: [join $figures {, }]"
exit [expr {!$passed}]
