# ============================================================================
# scan_damage.tcl
# A scan flop cut off from scan enable
# ============================================================================

set block [ord::get_db_block]

# the flop then captures its D pin during shift, which the chain trace cannot see
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_damage_tie]
    set low [odb::dbNet_create $block scan_damage_low]
    [$tie findITerm L] connect $low
    $enable connect $low
    puts "scan_damage: [$inst getName] has scan enable tied low"
    break
  }
}
