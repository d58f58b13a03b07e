# ============================================================================
# spef_name_probe.tcl
# Reads back the SPEF of a routed database in which one net bears the name
# of the instance that drives it, and again with the net renamed
# ============================================================================
# openroad -no_init -exit runs/closure19/spef_name_probe.tcl with environment
#   PROBE_ODB   a routed ASAP7 database
#   PROBE_DIR   a scratch folder for the SPEF files
#   FLOW_HOME, NUM_CORES=4, ASAP7_USE_VT=RVT, MACRO_MASTERS= (platform.tcl)

source [file dirname [info script]]/../../flow/common/platform.tcl
read_physical_views
read_timing_views {slow SS}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]

# the first routed signal net with one driving instance and a sink
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] < 3} continue
  break
}
set inst_name [[$driver getInst] getName]
puts "probe net [$net getName], driven by $inst_name"
define_process_corner -ext_model_index 0 X

# Each case names the net, extracts, writes the SPEF and reads it back,
# counting the reader's warnings about names that it could not resolve.
proc spef_case {tag net new_name} {
  $net rename $new_name
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::env(PROBE_DIR)/$tag.spef
  write_spef $spef
  set log $::env(PROBE_DIR)/$tag.log
  sta::redirect_file_begin $log
  read_spef $spef
  sta::redirect_file_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  set misses [regexp -all -line {STA-165[0-9]\].*not found} $text]
  puts [format "%-18s net %-28s unresolved SPEF names: %d" $tag $new_name $misses]
  foreach line [lrange [split [string trim $text] \n] 0 2] {
    if {$line ne ""} { puts "  $line" }
  }
  return $misses
}

set clash [spef_case name_clash $net $inst_name]
set apart [spef_case names_apart $net ${inst_name}_net]
if {$clash == 0 || $apart != 0} {
  error "probe: expected unresolved names only with the clash (clash $clash, apart $apart)"
}
puts "probe: the clash alone leaves SPEF names unresolved"
