# ============================================================================
# slvt_damage.tcl
# Every RVT cell of a level turned into its SLVT twin
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set library [odb::read_lef $db $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$library findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "slvt_damage: $swapped cells of [$block getName] swapped to SLVT"
