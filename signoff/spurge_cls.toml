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
# workload's measuring window, written by scripts/sram_power.py from the
# output of make check-sram-enable. Each slice counts at its own run's power.
[power]
mode = "func"

[power.macro_mw]
fakeram7_256x34 = 1.998  # 1 instance, highest rate 0.9988 a cycle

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

[[crossing]]
scheme = "synchroniser"
from   = ["ctl_req", "ctl_rst_n", "rst_n"]
reason = "outside pins asynchronous to the receiving clock"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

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

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
