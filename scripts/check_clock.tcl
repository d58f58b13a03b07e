# ============================================================================
# check_clock.tcl
# Core clock insertion delay and skew across both levels
# ============================================================================

set check_name "check_clock"
set ::env(CHECK_CLOCKS) propagated
source [file dirname [info script]]/flat_design.tcl

set insertion_limit 595.0
set skew_limit 100.0

# ----------------------------------------------------------------------------
# Latency of every clk sink in the slow corner
# ----------------------------------------------------------------------------

# report_clock_latency gives a block for rise and one for fall, each with the
# min and max latency over every sink and their difference.
with_output_to_variable report {
  report_clock_latency -clock clk -digits 1
}
puts $report

set insertion 0.0
set skew 0.0
set blocks 0
foreach {- min max} [regexp -all -inline -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $report] {
  set insertion [expr {max($insertion, $max)}]
  set skew [expr {max($skew, $max - $min)}]
  incr blocks
}
if {$blocks != 2} {
  puts "FAIL $check_name: report_clock_latency not read ($blocks edge blocks)"
  exit 1
}

set passed [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
puts [format "%s %s: insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f) over both levels" \
  [expr {$passed ? "PASS" : "FAIL"}] $check_name $insertion $insertion_limit $skew $skew_limit]
exit [expr {!$passed}]
