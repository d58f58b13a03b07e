# ============================================================================
# gating_damage.tcl
# Clock gates of a level bypassed
# ============================================================================

set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set source [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$source eq "NULL" || $gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {$iterm ne [$inst findITerm GCLK]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  incr bypassed
}
puts "gating_damage: $bypassed gates of [$block getName] bypassed"
