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

The design as a whole is **not signed off**. The slice is: on main's RTL,
run slice-S14 gave `SIGNOFF PASS cls_slice` (28 passed) on the slice built
by run slice-E9 (commit `ba66b9f`, section "Main after release 1.1"). The
top is not. It has no routed database on main's RTL, and its last sign-off
runs (release 1.1, top-S5) failed. Both levels have been routed, filled and
streamed to GDS, and each has had whole runs of the sign-off command
(`signoff`), recorded in `runs/signoff.csv` and `runs/signoff.rst`. Release
1.1 (below) hands the block over with its misses listed, on databases that
carry the slot table fix. Release 1.0 must not be integrated. Every open
item stands in `signoff/pending` with its figure.

The RTL on main is newer than release 1.1: it registers each grant at the
top and gives a waiting response the output word after exactly seven write
commands (`runs/registered_grant.rst`), and a staging word holds no
register for its keep bytes (`runs/closure7.rst`, section 2).

## Targets and results

The slice's figures come from run slice-S14 (commit `ba66b9f`, on the
database of slice-E9, built on main's RTL; `runs/closure7.rst`). The slice
of release 1.1 (slice-E7, run slice-S10) read setup -6.7 ps and hold
-9.0 ps at FF, with its other figures close to these. The top's come
from its release run top-S5 (commit `b5f1bef`, on the database of run top-W,
built on the views of slice-E7 with the scan chain order of round 5). The
top's plain run on that database (top-S4) was stopped by the kernel's
out-of-memory killer after 49 minutes, so the top has no plain verdict in
this round. The own checks over both levels and the power reports ran on
slice-E7 and top-W at commit `b5f1bef` (`runs/closure5.rst`). Each run is
described in `runs/runs.rst`, `runs/signoff.rst` and `runs/closure.rst` to
`runs/closure5.rst`. The SRAM macros have a typical timing view only, so
every path through them, and their power, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained acceptance, full load | >= 99.5% | 99.92% at release 1.1; 99.87% on main | bench, top-S5; slice-S14 |
| Allocating writes, round robin | >= 99.5% | 100.00% | bench |
| Uncontended read to `mcmd_valid` | <= 10 cycles | 10 | bench, slice-S14 and top-S5 |
| Allocating writes to one page | <= 6 cycles | 6 | bench |
| Stream to one slice | <= 2 cycles | 2.000 | bench |
| Line and branch coverage | >= 90% | top 99.12% and 98.50% | top-S5 |
| Mutants caught | the command's bars | slice 86.7% (26 of 30, bar 26; control 17 of 20); top 86.7% (26 of 30, bar 26; control 17 of 20) | slice-S14, top-S5 |
| Gate-level runs from all ones and three seeds | every run passes | slice 24 of 24; top 24 of 24 | slice-S14, top-S5 |
| Slice setup, SS, func | >= 0 | +7.9 ps (TT +184.7, FF +275.0) | slice-S14 |
| Slice hold, SS, TT, FF | >= 0 | +32.8, +20.4, +4.2 ps | slice-S14 |
| Top setup, SS, func | >= 0 | -515.6 ps, 2,572 endpoints (the slices' grant round trips, `u_slice3` `rsp_req` to `rsp_grant`); -175.3 ps at TT | top-S5 |
| Top hold | >= 0 | passes at SS; -31.5 ps at TT (4 endpoints), -52.4 ps at FF (90 endpoints, scan steps between flops of two clock gates); output hold -8.9 ps on `rsp_data` | top-S5 |
| Flat timing over both levels | no violation | func setup -558.0 ps at SS; hold passes at SS, -52.4 ps at FF in func, -10.2 ps at FF in shift | `make check-flat-timing` on slice-E7 and top-W |
| Clock insertion over both levels, SS | <= 595 ps | 1,340.7 ps | `make check-clock` on slice-E7 and top-W |
| Clock skew over both levels | <= 100 ps | 431.3 ps | `make check-clock` on slice-E7 and top-W |
| Clock slew at TT | <= 60 ps | slice 39.5 ps (passes); top 329.5 ps (101 pins, a tree leaf net whose 11 sinks span 124 um) | slice-S14, top-S5 |
| Port-register skew, SS | <= 58.8 ps | slice 41.8 ps (passes); top 109.1 ps (903 of 2,243 port registers) | slice-S14, top-S5 |
| Electrical (slew, capacitance, fanout) | the command's bars | slice passed; top slew up to 0.798 ns on 293 pins | slice-S14, top-S5 |
| Crossings | every one listed and of its scheme | slice passed; top passed | slice-S14, top-S5 |
| Routing, DRC and LVS | the command's bars | slice passed (0 DRC markers); top routing and LVS passed, DRC 2 markers of V1.S.2 | slice-S14, top-S5 |
| Static IR drop per rail, own level, full load | slice 0.5%, top 1.9% | slice 0.297% (VDD) and 0.302% (VSS); top 2.10% (VDD), VSS passes | slice-S14, top-S5 |
| Static IR drop over both levels at 1.25 x full load | <= 3% | VDD 3.28% from the sign-off solutions (open); VDD 1.94%, VSS 1.63% scaled to the measured full load | `make check-ir` and `make power-reports` on slice-E7 and top-W |
| Power at full load, sign-off command's window, TT | (reported) | slice 34.34 mW; top 185.63 mW at release 1.1 (each slice at its own run's power, every SRAM at its busiest macro type's rate) | slice-S14, top-S5 |
| Power by load, TT, measured activity | (reported) | full 114.14 mW, quarter 39.10 mW, idle 7.82 mW, of which SRAM estimates 25.03, 7.61 and 2.50 mW | `make power-reports` on slice-E7 and top-W |
| Idle and quarter-load cell power | <= 15%, <= 40% of full | idle 6.0%, quarter 35.3% of 89.11 mW | `make check-power` on slice-E7 and top-W |
| Logic cells | ceilings 56,000 a slice, 30,000 for the top | slice 42,722 from synthesis; top 36,999 from synthesis | slice-S14, top-S5 |
| Outline | slice <= 30,000 um2, top <= 227,000 um2 | slice 29,848 um2; top 224,550 um2 | slice-S14, top-S5 |
| Slice utilization | 52% | 56.5% after the tree, hold repair and ECO (7,323 um2 of cells and 9,033 um2 of macros in 29,106 um2) | slice-S14 |
| Scan chain length | <= 500 flops | slice 16 chains, longest 494; top 28 chains, longest 448 | scan stages |
| Scan shift through every chain | every bit | slice 2,055 bits; top with the slices 92 chains, 13,458 bits | `make check-scan` on slice-E7 and top-W |
| Flops behind clock gates | >= 90% | slice 99.9% of 7,897; top 97.2% of 12,198 | `make check-gating` on slice-E7 and top-W |
| SLVT share of cells | <= 32% | 0% of 265,689 cells | `make check-slvt` on slice-E7 and top-W |
| No SRAM enabled without an access | every cycle, three loads | 0 of 25 macros in each of the workload, quarter and idle runs | `make check-sram-enable` on slice-E7 and top-W |
| No unknown control output after reset | none | none in 1,857 cycles | `make check-xprop` at commit `b5f1bef` |
| CI on a clean clone, empty HOME | about 17 min | 15 min 55 s at commit `00f780f` (passed), with another run held stopped; 23 min 20 s at `b4cbdb0` | `make -j4 ci` |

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
databases of release 1.1 (round 5, `runs/closure5.rst`); the top's hold at
SS; on main's RTL, every check of the slice (run slice-S14, `SIGNOFF PASS`).

Open, each with its figure in `signoff/pending`:

- the top on main's RTL: it has no routed database or sign-off run on the
  views of slice-E9. Its trial on slice-E8's views (top-G1) read -124.5 ps
  after its tree and -370.7 ps at its global route, with the worst paths at
  the response port's data registers from `rsp_ready` and at the slices'
  clock gates (`runs/closure7.rst`, section 6).
- setup of the top of release 1.1: the slices' grant round trips
  (-515.6 ps in top-S5), which the registered grant on main replaces.
- the slice's budget for its grants (294 ps) counts on the top's copy
  registers beside the slice pins; flat timing over both levels has not
  been run on slice-E9.
- hold of release 1.1: the slice's input hold on `ret_data` (-9.0 ps at FF), the top's scan
  steps between flops of two clock gates (-52.4 ps at FF, -31.5 ps at TT;
  SS passes since the chains walk gated flops first, `runs/closure5.rst`,
  section 2) and `rsp_data` output hold (-8.9 ps). No ECO database of the
  top was used (`runs/closure3.rst`, section 2).
- the clock distribution of the top and over both levels, which was not
  redesigned. The top's clock slew (329.5 ps) sits on a tree leaf net whose
  11 sinks span 124 um.
- the databases of release 1.1 let an eighth write command ahead of a
  waiting response when it is requested in the cycle of the seventh grant.
  The RTL now gives the response the word after exactly seven
  (`runs/registered_grant.rst`).
- IR: the slice's 0.529% at a tree buffer beside the low staging macro in
  release 1.1 (0.297% on slice-E9), and the top's 2.10% on VDD. The top's
  slews on 293 pins, and two DRC markers of V1.S.2 at each level of release
  1.1, not traced.
- IR over both levels at 1.25 times full load (`make check-ir`): VDD 3.28%
  from the sign-off solutions, which take every SRAM at its busiest rate.
  Scaled to the bench's measured full load it reads 1.94%.
- flat timing and the clock over both levels (insertion 1,340.7 ps, skew
  431.3 ps).
- CI time on a slow machine: 15 min 55 s at commit `00f780f` on this one,
  under the aim of about 17 minutes, with the slice's placement (613 s) the
  longest step; it was not measured on a slower machine.

## Main after release 1.1

Run slice-S14 judged the slice built on main's RTL (slice-E9: synthesis to
route at commit `bf8cce3`, ECO at `485bfd8`, final stage at `4aa410a`;
sign-off at `ba66b9f`). Its verdict was `SIGNOFF PASS cls_slice: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`, the
record check being not applicable since the run wrote `runs/signoff.csv`
(`--record`). The release run on the same database, slice-S15 at commit
`00f780f`, gave `SIGNOFF PASS cls_slice: 29 passed`, record included
(`runs/cls_slice/release_slice-S15.txt`). The round that got there is `runs/closure7.rst`: the staging
words' keep bytes derived in the RTL (the `rtl` check), a budget of 294 ps
for the grants, which come from copy registers beside the slice pins, gate
copies of five to eight sinks as ICGx3 (clock slew), setup repair first in
the ECO, and one clock leaf buffer in its LVT flavor for the last hold miss.

| Figure | slice-S12 (round 6) | slice-S14 (main) |
|---|---|---|
| Setup, SS | -114.3 ps, 1,252 endpoints | +7.9 ps |
| Hold, SS, TT, FF | +7.3, +11.0, +10.1 ps | +32.8, +20.4, +4.2 ps |
| Clock slew, TT | 62.96 ps on 7 pins | 39.5 ps |
| `rtl` check | 4 registers' next states differ | passes |
| IR drop, VDD and VSS | 0.377%, 0.328% | 0.297%, 0.302% |
| DRC markers | 0 | 0 |
| Mutants caught | 26 of 30 (control 17 of 20) | 26 of 30 (control 17 of 20) |
| Cell area, utilization | 7,247 um2, 56.3% | 7,323 um2, 56.5% |
| Power, TT | 34.36 mW | 34.34 mW |

The top's flow was changed so that each slice's grant copies stand beside
their pins and the scan data ports get their shift room in the flow
(commit `e27195b`). On slice-E8's views (trial top-G1) the tree stage read
-124.5 ps against top-X's -344.0 ps. Run top-Y, the top from synthesis on
slice-E9's views, passed its global route (tree stage -112.6 ps, hold
+1.3 ps; global route -407.5 ps, hold -41.7 ps) and was stopped in its
detailed route, so the top has no routed database or sign-off run on main's
RTL.

## Release 1.1

Release 1.1 hands over the databases of slice-E7 and top-W, both with the
slot table fix. It is not signed off. The verdicts of the runs on the
released databases are given in the table below.

| Level | Plain run | Release run |
|---|---|---|
| `cls_slice` | slice-S10 at `cf744cb`: `SIGNOFF OPEN`, 26 passed; ir, drc, slack open | slice-S11 at `fc97529`: `SIGNOFF FAIL`, 26 passed; ir, drc, slack failed |
| `spurge_cls` | top-S4 at `b5f1bef`: stopped by the out-of-memory killer after 49 minutes, no verdict | top-S5 at `b5f1bef`: `SIGNOFF FAIL`, 23 passed; ir, drc, slack, clocks, electrical, levels, record failed |

The record check of top-S5 failed because `runs/signoff.csv` held top-S3's
setup figure; the file now holds top-S5's figures. The own checks on the
released databases passed for scan shift, four-state outputs, gating, SLVT
share, SRAM enables and the power ratios, and failed for flat timing, the
clock over both levels and IR over both levels (`runs/closure5.rst`,
section 4). The views were built by `make handoff-views` from the sign-off copies of
the databases in the folders of slice-S10 and top-S4, which the rule checks
against the flow's final databases before writing. The own checks read the
same copies, and `make check-ir` read top-S5's IR solution, since top-S4 was
stopped before its IR step. `make signoff handoff` builds the release from a
clean checkout.

Release 1.0 (commits `4802168` and `5004398`, runs slice-S5, slice-S6,
top-S3) carries the slot table fault of the run record Response Tag
Overwritten in a Full Slice and must not be integrated.

## Use

The project needs the installed tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, Icarus Verilog, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make -j4 ci` | the test command, with each level's RTL checks and coverage beside the slice flow: lock, design, bench and mutants at both levels, coverage, the bench at seeds 1 to 8, slice synthesis through placement, the top's synthesis on views of the placed slice, the floorplan check and the early sign-off of both levels |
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
