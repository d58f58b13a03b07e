# ============================================================================
# cls_slice.sdc
# Slice timing constraints, modes func and shift
# ============================================================================

# The sign-off command names the mode (func or shift) in SIGNOFF_MODE. The
# flow, which leaves it unset, times the func clock with scan_en free.
set in_flow [expr {![info exists ::env(SIGNOFF_MODE)]}]
if {!$in_flow} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period [dict get {func 1176 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode reaches no logic in the slice, whose reset is synchronized at the
# top, so only scan_en is held.
if {$mode eq "shift"} {
  # Shift holds scan_en high for the whole load and unload.
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Timing views for the top are written without a driver, because a driving
# cell on clk would be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top places a register beside every slice pin, so each budget splits one
# period between that register and the slice (share, and ps in func).
#   inputs   0.40  470  top flop, repeated wire to the pin, and the spread
#                       between the two levels' mean clock arrivals
#   grants   0.25  294  the copy register in the slice's own bus stage, which
#                       stands under the slice beside the pin: its clock to
#                       output and inverter, a local wire, and the spread
#   outputs  0.40  470  wire from the pin to the top's capture register
# The grants' share comes from the top placed on the slice of run slice-E8
# (run top-X, after its clock tree, slow corner): from the copy's clock pin
# to the slice pin took 194 and 235 ps on the command grants of slices 0 and
# 3, which need no repeater. A response grant whose copy stood 160 ps of
# repeated wire away (slice 0, 337 ps) is the top's to place beside its pin.
# At 0.40 the slice's own timing missed by 114 ps on the grants alone (run
# slice-S12), while the whole path from the copy through the slice's view
# met at the top in that run. Flat timing over both levels decides.
set input_share  0.40
set grant_share  0.25
set output_share 0.40

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set grant_inputs [get_ports {cmd_grant rsp_grant}]
set data_inputs  [get_ports -filter "direction == input" {in_* ret_* rst_n scan_*}]

set_input_delay {*}$outside -max [expr {$input_share * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_input_delay {*}$outside -max [expr {$grant_share * $period}] $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs

set_output_delay {*}$outside -max [expr {$output_share * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# In the flow, scan_en is timed at the func period although it changes only
# in shift, where it has 4 ns of the 10 ns period, and is held low in func.
# Its tree reaches some 7,900 scan flops and 470 clock gates, so at the func
# input budget repair spent itself on it (-80.8 ps at global route, every
# worst path ending at an SE pin). The flow gives it the whole func period.
if {$in_flow} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
