# ============================================================================
# scan.tcl
# Slice netlist with scan flops
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/scan.tcl

read_physical_views
read_verilog synth.v
link_design cls_slice

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set replaced [replace_with_scan_flops scan_en]
puts "scan flops: $replaced"

set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts "clock gates: $gates"

write_db scan.odb
write_verilog scan.v
