# ============================================================================
# spurge_cls.toml
# Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/spurge_cls.limits.toml", "flow/spurge_cls/bumps.toml"]
design   = "designs/spurge_cls.json"
patience = 4

[files]
synth = "build/flow/spurge_cls/synth.v"
odb   = "build/flow/spurge_cls/final.odb"
gds   = "build/flow/spurge_cls/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "cls_slice"
lef  = "build/flow/cls_slice/cls_slice.lef"
gds  = "build/flow/cls_slice/final.gds"
lib  = { slow = "build/flow/cls_slice/cls_slice_slow.lib", typical = "build/flow/cls_slice/cls_slice_typical.lib", fast = "build/flow/cls_slice/cls_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bumps are the sources (flow/spurge_cls/bumps.toml). The directory's
# power is the requirements' estimate scaled by its access rate in the
# workload's first full-load window, written by scripts/sram_power.py from
# the SRAM enable probe run with +activity and that window's +window_from_ns
# and +window_to_ns. Each slice counts at its own run's power. Cell activity
# is counted over the same window. The activity run skips the throughput and
# wait goals, which the workload's bench run judges.
[power]
mode     = "func"
workload = "test=workload +activity"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

[power.macro_mw]
fakeram7_256x34 = 1.993  # 1 instances, highest rate 0.9964 a cycle

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spurge_cls.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spurge_cls.sdc"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
reason = "each pin clears its cls_reset_sync at once and is released through two flops, and rst_n also clears the cls_reset_copy registers, which release one clk edge after u_core_reset"

# Handshake levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_control_port.request", "u_control_port.reset_seen", "u_register_file.done"]
reason = "each is a level that enters the other domain through a two-flop cls_sync (u_request_sync, u_reset_seen_sync, u_done_sync)"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_copy.q"]
reason = "the registered core reset enters ctl_clk only through the cls_reset_sync u_core_running_sync, which it clears at once and which releases through two flops; its output holds off the acknowledge and sets CORE_RESET_SEEN"

# Held control data
[[crossing]]
scheme = "qualified"
from   = ["u_control_port.access_write", "u_control_port.access_address", "u_control_port.access_data"]
reason = "the access registers stay frozen while the request is high, and the register file loads them only through u_capture_gate, which the synchronized request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.read_data", "u_register_file.clear_reset_seen"]
reason = "the finish registers load only at a finish outside the core reset and keep their value through it; done rises with the load, and a load after a core reset comes while u_core_running_sync still holds ack_rise low, so the control port, which takes them only on ack_rise, never takes them at an edge where they change"

# Scan data in functional operation
[[crossing]]
scheme = "static"
from   = ["scan_in[*]"]
modes  = ["func"]
reason = "the chip holds scan_in at its tester-only source in functional operation, with scan_en and scan_mode low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["mcmd_addr[0]", "mcmd_addr[1]", "mcmd_addr[2]", "mcmd_addr[3]", "mcmd_addr[4]", "mcmd_addr[5]"]
reason = "memory commands move whole 64-byte frames, so the byte offset is zero"

[[allow]]
what   = "unread_input"
names  = ["ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]"]
reason = "the widest control register (a region base) has 29 bits, and the port keeps the interface's 32-bit width"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

# ----------------------------------------------------------------------------
# Port budgets in shift and of the scan ports
# ----------------------------------------------------------------------------

# Shift runs both clocks at 100 MHz and keeps the functional ports' budgets.
[[timing.port]]
name      = ["req_*", "rsp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["mcmd_*", "mret_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.590]

# The tester gives scan data 40% of the shift period each way.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In func the scan data ports carry no path (the SDC holds them false from
# the integration rule), and their delays stay at 40% of the period only so
# that every port is constrained. scan_en and scan_mode are held low.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
