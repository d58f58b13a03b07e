# Spurge-CLS

Spurge-CLS is the compressed line store of a server memory compression
controller. It keeps a pointer for every 64-byte line of a 256-page window of
DRAM, gives each compressed line a block of 8, 16, 32 or 64 bytes from its
page's region with a buddy allocator, holds write data until the memory
controller takes it, and extracts read blocks from the frames that DRAM
returns. It is built in ASAP7 at 850 MHz as four hardened slices (`cls_slice`)
under a shared top (`spurge_cls`), with 25 SRAM macros.

![Top level after placement](runs/spurge_cls/place.png)

The design is **not signed off**. Both levels are synthesized and placed. The
slice has a clock tree and a global route without overflow, but its detailed
route did not finish; the top has a clock tree, and its global route does not
converge. No level has a GDS or a whole sign-off run. Every open item stands
in `signoff/pending` with its figure.

## Targets and results

Bench and mutant figures come from commit `744dda5` (RTL `352fb17`, with
`TOP_CHAINS` raised in `76ec1f6`). Layout figures come from the runs in
`runs/runs.rst` on the flow of commits `fbfbab8` and `05e785a`. They use
placement or global-route parasitics, the SRAM macros have a typical timing
view only, and the top's figures rest on views of the placed slice, so all
of them are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained acceptance, full load | >= 99.5% | 99.92% (seed 1); 99.79 to 99.97% over seeds 1 to 12 | bench `test=workload` |
| Allocating writes, round robin | >= 99.5% | 100.00% | bench `test=rates` |
| Uncontended read to `mcmd_valid` | <= 10 cycles | 9 | bench `test=rates` |
| Allocating writes to one page | <= 6 cycles | 6 | bench `test=rates` |
| Stream to one slice | <= 2 cycles | 2.000 | bench `test=rates` |
| Mutants caught, top | >= 26 of 30, >= 14 of 20 | 28 of 30, 18 of 20 | `runs/mutants.rst` |
| Mutants caught, slice | >= 26 of 30, >= 14 of 20 | 27 of 30, 19 of 20 | `runs/mutants.rst` |
| Line and branch coverage | >= 90% | top 99.08% lines, 98.43% branches; slice 99.20%, 98.62% | `make coverage`, twelve runs |
| Slice setup WNS, SS, func | >= 0 | +54.5 ps placed; -30.4 ps after tree and global route | slice-P1, slice-G |
| Slice hold WNS | >= 0 | -1.6 ps after global route | slice-G |
| Top setup WNS, SS, func | >= 0 | +0.6 ps placed; -156.7 ps after the tree | top-D, top-F |
| Top global-route overflow | 0 | 343,911 | top-F |
| Clock insertion over both levels, SS | <= 595 ps | 1,045 ps (slice share planned at 150 ps; the slice tree alone gives 322 to 435 ps) | top-F, slice-C |
| Clock skew over both levels | <= 100 ps | 264 ps | top-F |
| Slice utilization | 52% | 52.2% | `check_floorplan.tcl` on slice-P1 |
| Channel between slices | <= 12 um | 9.94 um | top floorplan |
| Scan chain length | <= 500 flops | slice 16 chains, longest 494; top 12 chains of up to 564 before the move to 14 chains | slice-P1, top scan stage |
| Flops behind clock gates | >= 90% | slice 99.9%, top 98.0% | `check-gating` on placed databases |
| SLVT share of cells | <= 32% | 0% | `check-slvt` on placed databases |
| No SRAM enabled without an access | every cycle | 0 of 25 macros over the workload | `check-sram-enable`, RTL assertions |
| Idle and quarter-load cell power | <= 15%, <= 40% of full | 0.5% and 27.2% of 46.06 mW, placed, no clock tree | `check-power` on placed databases |
| Static IR drop per rail | <= 3% at 1.25 x full load | not analysed | |
| Timing in both modes, both corners, extracted | no violation | not measured | |

## Closed and open

Closed: the specification, interface, review and integration documents; the
protocol models (`make model`) and the bench case that replays their
counterexample; the RTL of both levels at full size, clean in Verilator and
Icarus; the self-checking testbench with its twelve runs, the locked bench
figures and the mutant bars at both levels; synthesis, floorplan, power grid
and placement of both levels; the project's own checks, run on the placed
databases and each seen to fail on a damaged input except the power check,
whose damaged run did not finish.

Open: the slice's detailed routing and the top's global routing; clock
insertion and skew, which miss their limits by a wide margin at both levels;
GDS, extraction and every check after routing; IR analysis; the top's scan
stage with fourteen chains; RTL freeze, which has not been declared.

## Use

The project needs the installed tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, Icarus Verilog, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, slice synthesis through placement, the top's synthesis on views of the placed slice, the floorplan check and the early sign-off of both levels |
| `make signoff` | every level to GDS, the sign-off command on each, then `make own-checks` (hours; it fails today at the routing stages) |
| `make own-checks` | the project's own checks (scan shift, four-state, flat timing, clock, power ratios, gating, SLVT, SRAM enables); `CHECK_STAGE=place` runs them on the placed databases |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make model` | model-checks the two protocol models (outside CI) |
| `make coverage` | line and branch coverage at both levels |
| `make -f flow/Makefile place-top` | the top through placement |

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, model checking |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, memory model, SRAM simulation models |
| `model/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs that the project's checks use |
| `runs/` | run records, layout pictures and report excerpts |
