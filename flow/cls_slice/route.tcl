# ============================================================================
# route.tcl
# Slice detailed route on M1 to M6
# ============================================================================

source $::env(FLOW_COMMON)/platform.tcl

read_db grt.odb
set_routing_layers -signal M2-M6 -clock M4-M6

# Pins are reached on M1, and no wire goes above M6. Slice-S19 found one
# V1.S.2 marker in slice-E14's routing, which had the kit's rule.
source $::env(FLOW_COMMON)/v1_spacing.tcl
v1_spacing_widen
detailed_route \
  -output_drc route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
v1_spacing_restore

# ASAP7's technology LEF has no antenna rules, so this finds nothing.
check_antennas -report_file route_antennas.rpt

write_db route.odb
