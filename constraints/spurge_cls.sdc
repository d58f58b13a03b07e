# ============================================================================
# spurge_cls.sdc
# Timing constraints of the line store top, both modes
# ============================================================================

# The sign-off command names the mode (func or shift) in SIGNOFF_MODE.
# Without it, the flow times the functional clocks with scan_en left free,
# so that repair buffers its net and mends hold on the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1176
}
set ctl_period 10000

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and scan mode are held by the tester in each mode: low in
# functional operation, high while the chains shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The slices' timing views carry no slew limit on their pins.
set_max_transition 320 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The directory macro has only a typical view, so it gets twice the derate.
set directory_cells [get_lib_cells -quiet */fakeram7_256x34]
if {[llength $directory_cells]} {
  set_timing_derate -early 0.90 -cell_delay $directory_cells
  set_timing_derate -late  1.10 -cell_delay $directory_cells
}

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

set compressor_inputs  [get_ports {req_valid req_data[*] req_addr[*] req_class[*] req_opcode[*] req_tag[*] rsp_ready}]
set compressor_outputs [get_ports {req_ready rsp_valid rsp_data[*] rsp_class[*] rsp_tag[*] rsp_status[*]}]
set memory_inputs      [get_ports {mret_valid mret_data[*] mret_tag[*] mcmd_ready}]
set memory_outputs     [get_ports {mcmd_valid mcmd_write mcmd_addr[*] mcmd_data[*] mcmd_mask[*] mcmd_tag[*]}]

set_input_delay  {*}$core_arrival -max 530 $compressor_inputs
set_input_delay  {*}$core_arrival -min 0   $compressor_inputs
set_output_delay {*}$core_arrival -max 470 $compressor_outputs
set_output_delay {*}$core_arrival -min 0   $compressor_outputs

set_input_delay  {*}$core_arrival -max 530 $memory_inputs
set_input_delay  {*}$core_arrival -min 0   $memory_inputs
set_output_delay {*}$core_arrival -max 590 $memory_outputs
set_output_delay {*}$core_arrival -min 0   $memory_outputs

# Scan data gets 40% of the shift period on each side of the chip boundary,
# counted from the clock of each chain. The scan stage stitches the control
# clock's flops into the last chain, so its ports count from ctl_clk.
set control_chain    [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set control_scan_in  [get_ports "scan_in\[$control_chain\]"]
set control_scan_out [get_ports "scan_out\[$control_chain\]"]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $control_chain} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay  {*}$core_arrival -max $scan_budget $core_scan_in
set_input_delay  {*}$core_arrival -min 0            $core_scan_in
set_output_delay {*}$core_arrival -max $scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0            $core_scan_out

# In functional operation the chip holds scan_in at its tester-only source
# and leaves scan_out unobserved (integration notes, section on scan), so
# the scan data ports carry no functional path there.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to   [get_ports {scan_out[*]}]
}

# The flow times clk at the functional period only, where the core chains'
# scan data ports would get 470 ps. They move data only in shift, where they
# have 0.6 of the 10 ns period inside the chip, and the flow gives them that.
# At 470 ps they made the worst paths of the global route's repair in run
# top-X (-659.6 ps, scan_in[14] into slice 3 through seven repeaters), which
# repair then worked on in place of the functional paths.
if {$mode eq "flow"} {
  set shift_inside [expr {0.6 * 10000}]
  set_input_delay  {*}$core_arrival -max 0 $core_scan_in
  set_output_delay {*}$core_arrival -max 0 $core_scan_out
  set_max_delay $shift_inside -from $core_scan_in
  set_max_delay $shift_inside -to   $core_scan_out
}

# In the flow, scan_en drives every scan flop and clock gate. It changes
# only between shift and capture, with the clock at the shift period, so
# its paths get eight core cycles and repair works on slew, not on delay.
# The bound also replaces the crossing bound on its paths into ctl_clk.
if {$mode eq "flow"} {
  set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
  set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
  set_max_delay [expr {8 * $clk_period}] -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Control clock ports
# ----------------------------------------------------------------------------

set control_arrival [at_mean_arrival ctl_clk]

set control_inputs  [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set control_outputs [get_ports {ctl_ack ctl_rdata[*]}]

set_input_delay  {*}$control_arrival -max 4000 $control_inputs
set_input_delay  {*}$control_arrival -min 0    $control_inputs
set_output_delay {*}$control_arrival -max 4000 $control_outputs
set_output_delay {*}$control_arrival -min 0    $control_outputs

set control_scan_budget [expr {0.4 * $ctl_period}]
set_input_delay  {*}$control_arrival -max $control_scan_budget $control_scan_in
set_input_delay  {*}$control_arrival -min 0                    $control_scan_in
set_output_delay {*}$control_arrival -max $control_scan_budget $control_scan_out
set_output_delay {*}$control_arrival -min 0                    $control_scan_out

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# clk and ctl_clk are asynchronous. The request and acknowledge pass
# two-flop synchronizers, and address and data are held stable until the
# acknowledge, so only the wire delay of each crossing is bounded, to one
# functional core period in both modes, and hold is not checked.
set crossing_bound 1176
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

# The resets are asserted asynchronously and released through synchronizers
# in their own domain, so the reset pins get a bounded delay and no hold check.
set reset_ports [get_ports {rst_n ctl_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# In shift, scan_mode passes the reset pins around their synchronizers and
# through gates to ctl_ack and req_ready. The tester holds the resets still
# while the chains shift, so these pin-to-pin paths carry no transition.
if {$mode eq "shift"} {
  set_false_path -from $reset_ports -to [all_outputs]
}
