# ============================================================================
# cls_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/cls_slice.limits.toml"
design  = "designs/cls_slice.json"
patience = 3

[files]
synth = "build/flow/cls_slice/synth.v"
odb   = "build/flow/cls_slice/final.odb"
gds   = "build/flow/cls_slice/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cls_slice.sdc", "constraints/cls_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cls_slice.sdc"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cmd_addr[0]", "cmd_addr[1]", "cmd_addr[2]", "cmd_addr[3]", "cmd_addr[4]", "cmd_addr[5]"]
reason = "memory commands move whole 64-byte frames, so the byte offset is zero"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice's reset is synchronized at the top, so scan_mode has no use inside; the port keeps the slices' test pins alike"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

# the top's directory, which the bench around the slice needs
[[macro]]
name  = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.v"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# Every slice port meets a top register within reach, so the top leaves the
# slice 60% of the cycle on its side. The grants come from copy registers
# beside their pins and leave the slice 75% (the slice's constraints, port
# budgets). Entries after "*" may only tighten it, so "*" carries the grants'
# budget and the other inputs are tightened to 40% by name.

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.294]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "ret_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "ret_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# SRAM power from the requirements' estimates scaled by the access rates of
# the workload's first full-load window, written by scripts/sram_power.py
# from the SRAM enable probe run with +activity and that window's
# +window_from_ns and +window_to_ns. Each type takes its busiest instance.
# Cell activity is counted over the same window. The activity run skips the
# throughput and wait goals, which the workload's bench run judges.
[power]
mode     = "func"
workload = "test=workload +activity"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

[power.macro_mw]
fakeram_256x128 = 0.656  # 8 instances, highest rate 0.1916 a cycle
fakeram7_64x256 = 1.740  # 16 instances, highest rate 0.4824 a cycle
