# Spurge-CLS

Spurge-CLS is the compressed line store of a server memory compression
controller. It keeps a pointer for every 64-byte line of a 256-page window of
DRAM, gives each compressed line a block of 8, 16, 32 or 64 bytes from its
page's region with a buddy allocator, holds write data until the memory
controller takes it, and extracts read blocks from the frames that DRAM
returns. It is built in ASAP7 at 850 MHz as four hardened slices (`cls_slice`)
under a shared top (`spurge_cls`), with 25 SRAM macros, on a die of
749.95 x 299.97 um.

![The whole block](runs/block.png)

The whole block from the final layouts: the four slices along the north edge
with their SRAM macros and cells colored by kind, the south strip's cells
colored by unit, and the clock trunk in red (`make -f flow/Makefile
picture-block`).

The design is **not signed off**. Both levels are routed, filled and streamed
to GDS, and each has had whole runs of the sign-off command (`signoff`),
recorded in `runs/signoff.csv` and `runs/signoff.rst`. Release 1.0 (below)
hands the block over with its misses listed. Every open item stands in
`signoff/pending` with its figure.

## Targets and results

The slice's figures come from run slice-S5 (commit `4802168`, on the
database of slice-E4, which is the flow of slice-E2 run again from synthesis
and repeated its figures). The top's come from run top-S3 (commit `4802168`,
on the database of run top-V, RTL and flow of commit `ffa2285`). The own
checks were not run on these databases; where a row gives an own check's
figure, it names the earlier runs it came from. Each run is described in
`runs/runs.rst`, `runs/signoff.rst`, `runs/closure.rst` and
`runs/closure2.rst`. The SRAM macros have a typical timing view only, so
every path through them, and their power, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained acceptance, full load | >= 99.5% | 99.92% | bench, slice-S5 and top-S3 |
| Allocating writes, round robin | >= 99.5% | 100.00% | bench |
| Uncontended read to `mcmd_valid` | <= 10 cycles | 10 | bench, slice-S5 and top-S3 |
| Allocating writes to one page | <= 6 cycles | 6 | bench |
| Stream to one slice | <= 2 cycles | 2.000 | bench |
| Line and branch coverage | >= 90% | top 99.12% and 98.50% | top-S3 |
| Mutants caught | the command's bars | slice 80% (24 of 30, bar 85%, open; control 90%); top 86.7% (control 90%) | slice-S5, top-S3 |
| Gate-level runs from all ones and three seeds | every run passes | slice 24 of 24; top passed | slice-S5, top-S3 |
| Slice setup, SS, func | >= 0 | -31.8 ps, 38 endpoints (`cmd_grant` into gate enables) | slice-S5 |
| Slice hold, SS, TT, FF | >= 0 | -17.7, -33.6 and -42.2 ps (`ret_data` into the return buffer) | slice-S5 |
| Top setup, SS, func | >= 0 | -619.3 ps, 2,690 endpoints (the slices' grant round trips, `u_slice0` `cmd_req` to `cmd_grant`) | top-S3 |
| Top hold | >= 0 | -66.3 ps at SS, -59.9 ps at FF (388 endpoints, scan paths between bus stages); output hold -3.8 ps on `rsp_data` | top-S3 |
| Flat timing over both levels | no violation | not run on slice-S5 and top-S3; func setup -916.4 ps, hold -34.5 ps at FF on slice-S3 and top-S2 | `make check-flat-timing` |
| Clock insertion over both levels, SS | <= 595 ps | not run on slice-S5 and top-S3; 1174.4 ps on slice-S3 and top-S2 | `make check-clock` |
| Clock skew over both levels | <= 100 ps | not run on slice-S5 and top-S3; 353.9 ps on slice-S3 and top-S2 | `make check-clock` |
| Clock slew at TT | <= 60 ps | slice 68.3 ps (22 pins); top 202.1 ps (85 pins) | slice-S5, top-S3 |
| Port-register skew, SS | <= 58.8 ps | slice 67.8 ps; top 116.2 ps (984 of 2,243 port registers) | slice-S5, top-S3 |
| Electrical (slew, capacitance, fanout) | the command's bars | slice passed; top slew up to 0.928 ns on 312 pins | slice-S5, top-S3 |
| Crossings | every one listed and of its scheme | slice passed; top passed | slice-S5, top-S3 |
| Routing, DRC and LVS | the command's bars | slice passed; top routing and LVS passed, DRC 2 markers of V1.S.2 | slice-S5, top-S3 |
| Static IR drop per rail, own level, full load | slice 0.5%, top 1.9% | slice 0.681% (VDD); top 2.04% (VDD), VSS 1.68% passes | slice-S5, top-S3 |
| Static IR drop over both levels at 1.25 x full load | <= 3% | not run on these databases; VDD 4.38%, VSS 4.42% on slice-E2 and top-S | `make power-reports` |
| Power at full load, measuring window, TT | (reported) | slice 31.94 mW; top 184.15 mW (each slice at its own run's power) | slice-S5, top-S3 |
| Idle and quarter-load cell power | <= 15%, <= 40% of full | not run on slice-S5 and top-S3; idle 3.8%, quarter 33.6% on slice-S3 and top-S2 | `make check-power` |
| Logic cells | ceilings 56,000 a slice, 30,000 for the top | slice 42,805 from synthesis; top 36,999 from synthesis | slice-S5, top-S3 |
| Outline | slice <= 30,000 um2, top <= 227,000 um2 | slice 29,764 um2; top 224,963 um2 | slice-S5, top-S3 |
| Slice utilization | 52% | 54.7% after the tree, hold repair and ECO (52.2% placed) | slice-S5 |
| Scan chain length | <= 500 flops | slice 16 chains, longest 494; top 28 chains, longest 447 | scan stages |
| Scan shift through every chain | every bit | slice 2,055 bits; top with the slices 78 chains, 10,588 bits | `make check-scan` on slice-S3 and top-S2 |
| Flops behind clock gates | >= 90% | slice 99.9% of 7,897; top 96.8% of 6,349 | `make check-gating` on slice-S3 and top-S2 |
| SLVT share of cells | <= 32% | 0% of 254,072 cells | `make check-slvt` on slice-S3 and top-S2 |
| No SRAM enabled without an access | every cycle, three loads | 0 of 25 macros in each of the workload, quarter and idle runs | `make check-sram-enable` on slice-S3 and top-S2 |
| No unknown control output after reset | none | none in 1,857 cycles | `make check-xprop` on slice-S3 and top-S2 |
| CI on a clean clone, empty HOME | about 17 min | 12 min 29 s at commit `4802168` | `make -j3 ci` |

## Closed and open

Closed: the specification, interface, review and integration documents; the
protocol models; the RTL of both levels at full size, with this round's
changes reasoned in their commits and in `runs/closure2.rst`; the testbench,
its locked figures and coverage, and the top's mutant bars; synthesis through
GDS at both levels from an empty build folder; the gate-level runs; the
crossings, macros, routing and LVS of both levels; the slice's every check
but slack, clocks, IR and mutants; the top's VSS drop; CI under its aim.

Open, each with its figure in `signoff/pending`:

- setup at both levels. The top's worst paths are now the slices' grant
  round trips (-619.3 ps), and the slice's own miss (-31.8 ps) is the same
  grant into its gate enables. A grant that the slice takes from a register
  is the next change, at both levels.
- hold: the slice's input hold on `ret_data` (-42.2 ps at FF), and the top's
  scan paths between bus stages (-66.3 ps) and `rsp_data` output hold.
- the clock distribution (slew, port-register skew, insertion and skew over
  both levels), which was not redesigned.
- IR on VDD at both levels (slice 0.681%, top 2.04%), the top's slews on 312
  pins, and two DRC markers of V1.S.2 at the top, not traced.
- the slice's mutant check (24 of 30 against 26): behind the top's new
  queues, four survivors change only the slice clock's activity or a
  response's queue entry by one cycle (`runs/mutants.rst`, section 5).
- the own checks, power reports and IR maps were not run on slice-S5 and
  top-S3, so their figures are those of the earlier databases.

## Release 1.0

Release 1.0 is handed over with its misses listed; it is not signed off. The
verdicts of this round's runs, all at commit `4802168`, are given in the
table below.

| Level | Plain run | Release run |
|---|---|---|
| `cls_slice` | slice-S5: `SIGNOFF OPEN`, 24 passed; mutants, ir, slack, clocks open | `SIGNOFF FAIL`, 25 passed; mutants, ir, slack, clocks failed (bench of `592d21a`, before the slice's mutant row) |
| `spurge_cls` | top-S3: `SIGNOFF FAIL`, 23 passed; drc failed; ir, slack, clocks, electrical, levels open | `SIGNOFF FAIL`, 24 passed; ir, drc, slack, clocks, electrical, levels failed |

Every pending row and its figure stands in `signoff/pending`. The views are
built by `make handoff-views` from the signed-off databases, and `make
signoff handoff` builds the release from a clean checkout.

## Use

The project needs the installed tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, Icarus Verilog, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command, with the RTL checks, coverage and the slice flow side by side: lock, design, bench and mutants at both levels, coverage, slice synthesis through placement, the top's synthesis on views of the placed slice, the floorplan check and the early sign-off of both levels |
| `make signoff` | every level to GDS, the sign-off command on each, then the own checks and the power reports (hours) |
| `make own-checks` | the project's own checks (scan shift, four-state, flat timing, clock, power ratios, gating, SLVT, SRAM enables, IR over both levels); `CHECK_STAGE=place` runs most of them on the placed databases |
| `make own-checks-damaged` | each own check on its damaged input, which it must fail |
| `make power-reports` | idle, quarter and full-load power of each level by clock tree, registers, logic and SRAMs, and IR by load |
| `make ir-maps` | the IR map of each rail of each level, from the sign-off runs |
| `make handoff` | `make signoff`, then the hand-off views |
| `make handoff-views` | GDS, netlist, LEF, Liberty and SPEF of each corner and SDC of each mode of both levels in `build/handoff`, from the signed-off databases |
| `make model` | model-checks the two protocol models (outside CI) |
| `make coverage` | line and branch coverage at both levels |
| `make -f flow/Makefile gds-slice abstract-slice` | the slice to GDS, with its LEF and one Liberty view a corner |
| `make -f flow/Makefile gds-top` | the top to GDS on the slice's views |
| `make -f flow/Makefile check-bumps` | compares the committed bump feed points with the present power grid |
| `make -f flow/Makefile picture-block` | the picture of the whole block from both final DEFs |

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, model checking |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, memory model, SRAM simulation models |
| `model/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the Tcl stages of each level, hand-off rules |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks, power reports and picture scripts |
| `tests/cases/` | inputs that the project's checks use, damaged ones included |
| `runs/` | run records, layout pictures and report excerpts |
