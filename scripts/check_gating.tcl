# ============================================================================
# check_gating.tcl
# Share of flops behind a clock gate, each level
# ============================================================================

set limit 90.0

# The clock net of a flop is followed up through buffers and inverters. A
# flop counts as gated when an ICG of its own level drives that path.
proc gated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set verdicts {}
set passed 1
foreach file $::env(CHECK_ODBS) {
  if {![file exists $file]} {
    puts "FAIL check_gating: $file does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
  }

  set flops 0
  set behind 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    incr behind [gated [[$inst findITerm CLK] getNet]]
  }
  if {$flops == 0} {
    puts "FAIL check_gating: no flops in $file"
    exit 1
  }
  set share [expr {100.0 * $behind / $flops}]
  lappend verdicts [format "%s %.1f%% of %d" [$block getName] $share $flops]
  if {$share < $limit} {
    set passed 0
  }
}

puts [format "%s check_gating: %s flops behind clock gates (at least %.0f%%)" \
  [expr {$passed ? "PASS" : "FAIL"}] [join $verdicts ", "] $limit]
exit [expr {!$passed}]
