# ============================================================================
# placed_views.tcl
# Netlist and estimated parasitics of a placed level
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl

read_db $::env(CHECK_ODB)
read_timing_views {slow SS}
foreach view $::env(CHECK_BLOCK_VIEWS) {
  read_liberty -corner slow $view
}
set_wire_models
set_routing_layers -signal M2-$::env(CHECK_TOP_LAYER) -clock M4-$::env(CHECK_TOP_LAYER)

estimate_parasitics -placement -spef_file $::env(CHECK_OUT).spef
write_verilog $::env(CHECK_OUT).v
