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

The slice's figures come from run slice-S9 (commit `b871e42`, on the
database of slice-E7, which carries the slot table fix, the grid's new macro
halo and the gate copies sized at the tree's stage, all of round 4). The top's come from run top-S3 (commit `4802168`,
on the database of run top-V, RTL and flow of commit `ffa2285`), which was
built on the views of slice-E4, before the slot table fix. The own checks
over both levels and the power reports ran on slice-S5 and top-S3 at commit
`5004398` (`runs/own_checks.rst`, section 6, and `runs/power.rst`, section
6), and were not run again on the new slice. Each run is described in `runs/runs.rst`, `runs/signoff.rst`,
`runs/closure.rst` to `runs/closure4.rst`. The SRAM macros have a typical timing view only, so
every path through them, and their power, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained acceptance, full load | >= 99.5% | 99.92% | bench, slice-S9 and top-S3 |
| Allocating writes, round robin | >= 99.5% | 100.00% | bench |
| Uncontended read to `mcmd_valid` | <= 10 cycles | 10 | bench, slice-S9 and top-S3 |
| Allocating writes to one page | <= 6 cycles | 6 | bench |
| Stream to one slice | <= 2 cycles | 2.000 | bench |
| Line and branch coverage | >= 90% | top 99.12% and 98.50% | top-S3 |
| Mutants caught | the command's bars | slice 86.7% (26 of 30, bar 26; control 17 of 20); top 86.7% (26 of 30, bar 26; control 17 of 20) | RTL checks at commit `b95e369` (`runs/mutants.rst`, section 9) |
| Gate-level runs from all ones and three seeds | every run passes | slice 24 of 24; top passed | slice-S9, top-S3 |
| Slice setup, SS, func | >= 0 | -6.7 ps, 5 endpoints (TNS -20.5 ps, into the page loop's row buffer) | slice-S9 |
| Slice hold, SS, TT, FF | >= 0 | +22.1 and +4.7 ps pass; -9.0 ps at FF on 102 endpoints (`ret_data` into the return buffer) | slice-S9 |
| Top setup, SS, func | >= 0 | -619.3 ps, 2,690 endpoints (the slices' grant round trips, `u_slice0` `cmd_req` to `cmd_grant`) | top-S3 |
| Top hold | >= 0 | -66.3 ps at SS, -59.9 ps at FF (388 endpoints, scan paths between bus stages); output hold -3.8 ps on `rsp_data` | top-S3 |
| Flat timing over both levels | no violation | func setup -665.9 ps at SS; hold -66.3 ps at SS and -59.9 ps at FF in func, -44.5 ps at FF in shift | `make check-flat-timing` on slice-S5 and top-S3 |
| Clock insertion over both levels, SS | <= 595 ps | 1,407.5 ps | `make check-clock` on slice-S5 and top-S3 |
| Clock skew over both levels | <= 100 ps | 493.8 ps | `make check-clock` on slice-S5 and top-S3 |
| Clock slew at TT | <= 60 ps | slice 57.3 ps (passes); top 202.1 ps (85 pins) | slice-S9, top-S3 |
| Port-register skew, SS | <= 58.8 ps | slice 31.4 ps (passes); top 116.2 ps (984 of 2,243 port registers) | slice-S9, top-S3 |
| Electrical (slew, capacitance, fanout) | the command's bars | slice passed; top slew up to 0.928 ns on 312 pins | slice-S9, top-S3 |
| Crossings | every one listed and of its scheme | slice passed; top passed | slice-S9, top-S3 |
| Routing, DRC and LVS | the command's bars | slice routing and LVS passed, DRC 2 markers of V1.S.2; top routing and LVS passed, DRC 2 markers of V1.S.2 | slice-S9, top-S3 |
| Static IR drop per rail, own level, full load | slice 0.5%, top 1.9% | slice 0.529% (VDD) and 0.509% (VSS) at a tree buffer beside a macro (0.26% in slice-S7, 0.47% in slice-S8); top 2.04% (VDD), VSS 1.68% passes | slice-S9, top-S3 |
| Static IR drop over both levels at 1.25 x full load | <= 3% | VDD 3.40%, VSS 2.43% from the sign-off solutions (open); VDD 1.99%, VSS 1.45% scaled to the measured full load | `make check-ir` and `make power-reports` on slice-S5 and top-S3 |
| Power at full load, sign-off command's window, TT | (reported) | slice 32.32 mW; top 184.15 mW (each slice at its own run's power, every SRAM at its busiest macro type's rate) | slice-S9, top-S3 |
| Power by load, TT, measured activity | (reported) | full 112.47 mW, quarter 38.15 mW, idle 7.80 mW, of which SRAM estimates 25.03, 7.61 and 2.50 mW | `make power-reports` on slice-S5 and top-S3 |
| Idle and quarter-load cell power | <= 15%, <= 40% of full | idle 6.1%, quarter 34.9% of 87.44 mW | `make check-power` on slice-S5 and top-S3 |
| Logic cells | ceilings 56,000 a slice, 30,000 for the top | slice 42,607 from synthesis; top 36,999 from synthesis | slice-S9, top-S3 |
| Outline | slice <= 30,000 um2, top <= 227,000 um2 | slice 29,755 um2; top 224,963 um2 | slice-S9, top-S3 |
| Slice utilization | 52% | 55.1% after the tree, hold repair and ECO (6,851 um2 of cells and 9,033 um2 of macros in 29,014 um2) | slice-S9 |
| Scan chain length | <= 500 flops | slice 16 chains, longest 494; top 28 chains, longest 448 | scan stages |
| Scan shift through every chain | every bit | slice 2,055 bits; top with the slices 92 chains, 13,458 bits | `make check-scan` on slice-S5 and top-S3 |
| Flops behind clock gates | >= 90% | slice 99.9% of 7,897; top 97.2% of 12,198 | `make check-gating` on slice-S5 and top-S3 |
| SLVT share of cells | <= 32% | 0% of 260,618 cells | `make check-slvt` on slice-S5 and top-S3 |
| No SRAM enabled without an access | every cycle, three loads | 0 of 25 macros in each of the workload, quarter and idle runs | `make check-sram-enable` on slice-S5 and top-S3 |
| No unknown control output after reset | none | none in 1,857 cycles | `make check-xprop` at commit `5004398` |
| CI on a clean clone, empty HOME | about 17 min | 13 min 48 s at commit `0af73af`, with the seed sweep | `make -j3 ci` |

## Closed and open

Closed: the specification, interface, review and integration documents; the
protocol models; the RTL of both levels at full size, with this round's
changes reasoned in their commits and in `runs/closure2.rst`; the testbench,
its locked figures and coverage, and the top's mutant bars; synthesis through
GDS at both levels from an empty build folder; the gate-level runs; the
crossings, macros, routing and LVS of both levels; the slice's every check
but slack, IR and DRC, its clocks, electrical and mutant bar included
(round 4, `runs/closure4.rst`); the top's VSS drop; the bench at seeds 1 to
40 (`runs/lost_response.rst`); the power reports by
load, the IR maps of each rail and level, and the hand-off views, all on the
released databases; CI under its aim.

Open, each with its figure in `signoff/pending`:

- setup at both levels. The top's worst paths are the slices' grant round
  trips (-619.3 ps). The RTL now registers each grant at the top and opens
  no slice gate on it (`runs/registered_grant.rst`), but neither level has
  been placed again since. The slice misses by 6.7 ps on 5 endpoints.
- hold: the slice's input hold on `ret_data` (-9.0 ps at FF), and the top's
  scan paths between bus stages (-66.3 ps) and `rsp_data` output hold. An
  ECO stage on the routed top (run top-E1) repaired hold and slew, but it
  routed the clock nets again with the signals, which moved the clock
  arrivals, and came out worse (hold -85.4 ps, setup -651.4 ps). Three
  more runs that routed only the changed nets (top-E2 to top-E4) were
  stopped in the router's first pass, which met the wires left in place
  (`runs/closure3.rst`, section 2). No ECO database was used.
- the clock distribution of the top and over both levels, which was not
  redesigned. The slice's own clock items pass since its gate copies are
  sized at the tree's stage (slice-S9).
- IR: the slice's 0.529% at a tree buffer beside the low staging macro, and
  the top's 2.04% on VDD. The top's slews on 312 pins, and two DRC markers of
  V1.S.2 at each level, not traced.
- IR over both levels at 1.25 times full load: VDD 3.40% from the sign-off
  solutions, which take every SRAM at its busiest rate. Scaled to the
  bench's measured full load it reads 1.99%.
- flat timing and the clock over both levels (insertion 1,407.5 ps, skew
  493.8 ps).
- the top's databases (top-S3, release 1.0) predate the slot table fix of
  the run record Response Tag Overwritten in a Full Slice. Without it a full
  slice can send a response with a wrong tag. The slice was built again with
  the fix (slice-E7, judged by slice-S9), and the top has not been.

## Release 1.0

Release 1.0 is handed over with its misses listed; it is not signed off. The
verdicts of the runs on the released databases are given in the table below.
The plain runs and the top's release run are at commit `4802168`, and the
slice's release run (slice-S6) at commit `5004398`.

| Level | Plain run | Release run |
|---|---|---|
| `cls_slice` | slice-S5: `SIGNOFF OPEN`, 24 passed; mutants, ir, slack, clocks open | slice-S6: `SIGNOFF FAIL`, 25 passed; mutants, ir, slack, clocks failed |
| `spurge_cls` | top-S3: `SIGNOFF FAIL`, 23 passed; drc failed; ir, slack, clocks, electrical, levels open | `SIGNOFF FAIL`, 24 passed; ir, drc, slack, clocks, electrical, levels failed |

Both databases of release 1.0 carry the slot table fault of the run record
Response Tag Overwritten in a Full Slice, so release 1.0 must not be
integrated as it stands. The slice with the fix (slice-E7) was judged by run
slice-S9 at commit `b871e42`: `SIGNOFF FAIL`, 23 passed; ir, drc, record
(the committed figures were slice-S5's, since updated) and two pending rows
that nothing failed under any longer (clocks, electrical, since removed)
failed; slack open. The top has not been built on it.

The own checks on the released databases passed for scan shift, four-state
outputs, gating, SLVT share, SRAM enables and the power ratios, and failed for
flat timing, the clock over both levels and IR over both levels
(`runs/own_checks.rst`, section 6). Every pending row and its figure stands
in `signoff/pending`. The views were built by `make handoff-views` from the
databases that slice-S5 and top-S3 judged, and `make signoff handoff` builds
the release from a clean checkout.

## Use

The project needs the installed tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, Icarus Verilog, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command, with the RTL checks, coverage and the slice flow side by side: lock, design, bench and mutants at both levels, coverage, the bench at seeds 1 to 8, slice synthesis through placement, the top's synthesis on views of the placed slice, the floorplan check and the early sign-off of both levels |
| `make signoff` | every level to GDS, the sign-off command on each, then the own checks and the power reports (hours) |
| `make own-checks` | the project's own checks (scan shift, four-state, flat timing, clock, power ratios, gating, SLVT, SRAM enables, IR over both levels); `CHECK_STAGE=place` runs most of them on the placed databases |
| `make own-checks-damaged` | each own check on its damaged input, which it must fail |
| `make power-reports` | idle, quarter and full-load power of each level by clock tree, registers, logic and SRAMs, and IR by load |
| `make ir-maps` | the IR map of each rail of each level, from the sign-off runs |
| `make handoff` | `make signoff`, then the hand-off views |
| `make handoff-views` | GDS, netlist, LEF, Liberty and SPEF of each corner and SDC of each mode of both levels in `build/handoff`, from the signed-off databases |
| `make model` | model-checks the two protocol models (outside CI) |
| `make coverage` | line and branch coverage at both levels |
| `make seeds` | every bench run of the top at seeds `FIRST` to `LAST` (1 to 8), `JOBS` at a time |
| `make -f flow/Makefile gds-slice abstract-slice` | the slice to GDS, with its LEF and one Liberty view a corner |
| `make -f flow/Makefile gds-top` | the top to GDS on the slice's views |
| `make -f flow/Makefile eco-top` | the top's ECO trial on its routed database, off the path to GDS |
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
