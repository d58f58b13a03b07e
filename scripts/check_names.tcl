# ============================================================================
# check_names.tcl
# Runs the stage check that no net shares its name with an instance
# ============================================================================
# openroad -no_init -exit scripts/check_names.tcl with environment
#   CHECK_ODB    a database of either level
#   CHECK_DAMAGE optional Tcl file sourced after reading, for the self-test

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}
source [file dirname [info script]]/../flow/common/checks.tcl
check_names
