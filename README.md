# Spurge-CLS

Spurge-CLS is the compressed line store of a server memory compression
controller. It keeps a pointer for every 64-byte line of a 256-page window of
DRAM, gives each compressed line a block of 8, 16, 32 or 64 bytes from its
page's region with a buddy allocator, holds write data until the memory
controller takes it, and extracts read blocks from the frames that DRAM
returns. It is built in ASAP7 at 850 MHz as four hardened slices (`cls_slice`)
under a shared top (`spurge_cls`), with 25 SRAM macros.

![Top level after placement](runs/spurge_cls/place.png)

The design is **not signed off**. Both levels are synthesized and placed; no
level has a clock tree, routing or GDS yet. Every open item is listed in
`signoff/pending`.

## Targets and results

The figures come from commit `2a2d67f` (RTL `75eb1fa`) unless a row says
otherwise. Placement figures use placement parasitics and ideal clocks, and
the SRAM macros have a typical timing view only, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained acceptance, full load | >= 99.5% | 99.87% (seed 1); 99.37 to 99.92% over seeds 1 to 10 | bench `test=workload` |
| Allocating writes, round robin | >= 99.5% | 100.00% | bench `test=rates` |
| Uncontended read to `mcmd_valid` | <= 10 cycles | 9 | bench `test=rates` |
| Allocating writes to one page | <= 6 cycles | 6 | bench `test=rates` |
| Stream to one slice | <= 2 cycles | 2.000 | bench `test=rates` |
| Slice setup WNS, SS, func, placed | >= -59 ps | +54.5 ps | slice placement |
| Top setup WNS, SS, func, placed | >= -59 ps | +0.6 ps | top placement, run D |
| Top hold WNS, FF, func, placed | >= 0 | +0.6 ps (ideal clocks) | top placement, run D |
| Slice utilization | 52% | 52.2% | `check_floorplan.tcl` |
| Channel between slices | <= 12 um | 9.94 um | top floorplan |
| Scan chain length | <= 500 flops | slice: 16 chains, longest 462 | slice placement |
| Flops behind clock gates | >= 90% | slice 99.9%, top 98.0% (synthesis) | synthesis counts |
| SLVT share of cells | <= 32% | 0% (RVT and LVT only) | synthesis |
| Slice cells (plan 28,000) | limit file 56,000 | 39,281 after synthesis | slice synthesis |
| Top's own cells (plan 15,000) | limit file 30,000 | 23,300 after synthesis | top synthesis |
| SRAM enabled only on access | every cycle | assertion beside each SRAM held in all bench runs | bench |
| Clock insertion, skew | <= 595 ps, <= 100 ps | not measured (no clock tree) | |
| Idle and quarter-load power | <= 15%, <= 40% of full | not measured | |
| Static IR drop per rail | <= 3% at 1.25 x full load | not measured | |
| Timing in both modes, both corners, extracted | no violation | not measured | |

## Closed and open

Closed: the specification, interface and review documents; the protocol
models (`make model`); the RTL of both levels at full size; the self-checking
testbench with its eleven runs and the locked bench figures; synthesis,
floorplan, power grid and placement of both levels.

Open (see `signoff/pending`): mutant testing, which stops because the RTL as
Yosys reads it fails in zero-delay simulation; clock trees, routing, GDS,
extraction and every check after placement; power and IR analysis; the top's
own scan flops and chains.

## Use

The project needs the installed tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, Icarus Verilog, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, slice synthesis through placement, the top's synthesis, the floorplan check and the early sign-off of both levels |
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
