# ============================================================================
# names_damage.tcl
# Gives one net the name of the instance that drives it, for the self-test
# of the stage check on names
# ============================================================================

foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "SIGNAL" && $driver ne "NULL"} {
    $net rename [[$driver getInst] getName]
    puts "names_damage: net renamed [$net getName]"
    break
  }
}
