# Spurge-CLS

Spurge-CLS is the compressed line store of a server memory compression
controller. It keeps a pointer for every 64-byte line of a 256-page window of
DRAM, gives each compressed line a block of 8, 16, 32 or 64 bytes from its
page's region with a buddy allocator, holds write data until the memory
controller takes it, and extracts read blocks from the frames that DRAM
returns. It is built in ASAP7 at 850 MHz as four hardened slices (`cls_slice`)
under a shared top (`spurge_cls`), with 25 SRAM macros, on a die of
756.0 x 302.4 um in main's floorplan (749.95 x 299.97 um in the last routed
top, top-AA).

![The whole block](runs/block.png)

The whole block from the final layouts: the four slices along the north edge
with their SRAM macros and cells colored by kind, the south strip's cells
colored by unit, and the clock trunk in red (`make -f flow/Makefile
picture-block`).

The design as a whole is **not signed off**, and neither level has been
signed off on main's RTL. Main's RTL is that of `runs/closure21.rst`
(commits `ab46d93` to `b74253a`): the slot table offers staged responses in
the order of their drains into the staging buffer, and once 24 or more
wait a response takes a free staging register ahead of a second write
command; the five-entry return buffer, the eight-entry request queue and
the registered grants of earlier rounds stay; both arbiters hold each
slice's pressure in a register of their own; and each slice has 21 scan
chains for its 10,140 flops, 112 at the block's scan ports. On the bench
at seeds 1 to 8 (`make seeds`, 104 of 104 runs pass, CI at `9ae7cd8`)
every response leaves within 492 cycles over one continuous full load of
40,000 cycles (`test=long_load`; 651 to 739 before) and within 398 cycles
in the 10,000-cycle windows (bound 600), full load passes 99.5% in every
window (worst 99.58%), and a stream of reads and class-changing writes to
any slice is accepted every 2.000 to 2.006 cycles (goal 2.01). Bench,
coverage and mutants pass at both levels in CI (`runs/closure21.rst`,
section 4).
Main's slice flow from synthesis on this RTL (run slice-E22, commit
`b74253a`, from an empty build folder) placed the slice at +35.1 ps of
setup with 56.8% utilization, over the floorplan check's window of 50 to
54% (a listed miss), and ended its tree stage at +3.5 ps of setup and
+5.5 ps of hold, its global route stage at -14.8 ps with no overflow, and
its detailed route with no violations; its ECO stage was stopped unfinished,
so it has no final stage, GDS or views (`runs/closure21.rst`, section 6). The slice's ECO stage crashed in
OpenROAD on slice-E21 because repairs on a fully routed database start the
global router's callback with no global route loaded. The stage now takes
every signal wire off once the extracted parasitics are read, and its
repairs ran through on slice-E21's routed database up to `repair_design`
(`runs/closure21.rst`, section 5). On slice-E22's placed views the top's
flow (run top-AG) placed at +1.7 ps with ideal clocks and ended its tree
stage at -255.3 ps of setup and +5.3 ps of hold.
The slice was **signed off** on the RTL before the five-entry buffer (commit
`93afb92`): run slice-S24 (commit `85ed474`) gave `SIGNOFF PASS cls_slice:
28 passed` on slice-E19 (`runs/closure18.rst`, sections 2 and 3). The top
has not been routed on main's RTL. On the RTL of `93afb92`, main's top flow
(commit `2b1cccc`) ran from synthesis through its tree stage on the placed
slice's views in run top-AE (`runs/closure19.rst`); on slice-E18's and
slice-E19's views runs top-AC and top-AD ended their global route stages at
-119.4 and -154.6 ps of setup on the routed estimate (`runs/closure18.rst`,
sections 4 and 5). The tree stage names each delay buffer apart from its
net, since SPEF reads `x:10` as a pin of instance `x` wherever one exists,
and every top stage checks that no net bears an instance's name. No routed
top's SPEF has been read back with those names. The top's last routed
database (top-AA, on slice-E9's views and an older RTL) gave `SIGNOFF OPEN
spurge_cls: 24 passed; open: ir, drc, slack, clocks, electrical` in run
top-S8. Release 1.2 (below) hands over slice-E9 and top-Y with their misses
listed. Every open item stands in `signoff/pending` with its figure.
Releases 1.0 and 1.1 are older: 1.0 must not be integrated, and 1.1
carries the grant round trips that later RTL replaces.

Main's RTL registers each grant at the top and gives a waiting response
the output word after exactly seven write commands
(`runs/registered_grant.rst`), and a staging word holds no register for its
keep bytes (`runs/closure7.rst`, section 2).

## Targets and results

The bench figures come from main's RTL and bench at commit `9ae7cd8`, at
seeds 1 to 8 (`make seeds` in CI), and coverage and mutants from the
sign-off command's RTL checks in the same CI run (`runs/closure21.rst`,
section 4). The slice's other figures come
from run slice-S24 (commit `85ed474`, on slice-E19 and the RTL of `93afb92`, before the five-entry return buffer;
`runs/closure18.rst`, section 3), with slice-S22's (commit `273ae7c`, on
slice-E17 and the RTL of round 15; `runs/closure16.rst`) beside them where
they differ. The top's come from
run top-S8 (commit `e84c13d`, on the database of top-AA, built by the flow
of commit `970dfad` on slice-E9's views; `runs/closure9.rst`). The own
checks over both levels and the power reports ran on the sign-off copies
of slice-S15 and top-S8 at commit `ea0b647` (`runs/closure9.rst`, section
7). Main's flow for the top has changed since (section "Closed and open"),
so it no longer rebuilds top-AA. The own checks over both levels have not
been run on slice-E13 or later slices. Each run is described in
`runs/runs.rst`, `runs/signoff.rst` and `runs/closure.rst` to
`runs/closure21.rst`. The SRAM macros have a typical timing view only, so
every path through them, and their power, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained acceptance, full load | >= 99.5% | worst window 99.58 to 99.79% at seeds 1 to 8 | `make seeds` at `9ae7cd8` |
| Allocating writes, round robin | >= 99.5% | 100.00% | `make seeds` at `9ae7cd8` |
| Uncontended read to `mcmd_valid` | <= 10 cycles | 10 | `make seeds` at `9ae7cd8` |
| Allocating writes to one page | <= 6 cycles | 6 | `make seeds` at `9ae7cd8` |
| Stream to one slice | <= 2.01 cycles | reads and class-changing writes 2.000 to 2.006 in runs of 16, 32 and 64 (1.999 to 2.000, 2.000 to 2.006, 2.000), 2.000 alternating and in random order, each slice (writes alone and reads alone 1.995) | `make seeds` at `9ae7cd8` |
| Response wait at full load | <= 600 cycles (the interface's bound) | 10,000-cycle windows 371 to 398 (reads alone 168 to 218) | `make seeds` at `9ae7cd8` |
| Response wait over one continuous full load | <= 600 cycles | 463 to 492 over 40,000 cycles (`test=long_load`, in the sweep only, since the sign-off command's bench holds at most twelve runs) | `make seeds` at `9ae7cd8` |
| Line and branch coverage | >= 90% | slice 99.86% and 99.36%, top 99.55% and 98.80% | sign-off RTL checks in CI at `9ae7cd8` |
| Mutants caught | the command's bars | slice 28 of 30 (bar 26; control 19 of 20, bar 14), top 27 of 30 (control 19 of 20) | sign-off RTL checks in CI at `9ae7cd8` |
| Gate-level runs from all ones and three seeds | every run passes | slice 24 of 24 on the RTL of `93afb92`; top 24 of 24 on the RTL of top-S8 | slice-S24, top-S8 |
| Slice setup, SS, func | >= 0 | +10.7 ps on the RTL of `93afb92` (TT +207.7, FF +311.4; -18.3 ps before the final stage's threshold swaps, slice-S23); +2.1 ps on the RTL of round 15 | slice-S24, slice-S22 |
| Slice hold, SS, TT, FF | >= 0 | +47.3, +26.1, +9.8 ps on the RTL of `93afb92`; +23.7, +16.7, +4.9 ps on the RTL of round 15 | slice-S24, slice-S22 |
| Top setup, SS, func | >= 0 | -201.6 ps, 1,782 endpoints (worst from the directory macro's read data into `u_slice3/in_base`); TT, output setup and shift pass | top-S8 |
| Top hold | >= 0 | -17.2 ps at SS (27 endpoints), -12.0 ps at TT, -14.3 ps at FF (38 endpoints), on scan steps between the captured registers of two stages | top-S8 |
| Flat timing over both levels | no violation | func setup -256.0 ps and hold -17.2 ps at SS, hold -14.3 ps at FF; shift hold -10.6 ps at FF (setup +172.4 ps, hold +11.5 ps at SS) | `make check-flat-timing` on slice-E9 and top-AA |
| Clock insertion over both levels, SS | <= 595 ps | 1,172.5 ps | `make check-clock` on slice-E9 and top-AA |
| Clock skew over both levels | <= 100 ps | 407.9 ps | `make check-clock` on slice-E9 and top-AA |
| Clock slew at TT | <= 60 ps | slice 46.4 ps on the RTL of `93afb92` (45.2 ps on the RTL of round 15); top 180.4 ps (155 pins) | slice-S24, top-S8 |
| Port-register skew, SS | <= 58.8 ps | slice 33.9 ps on the RTL of `93afb92` (36.6 ps on the RTL of round 15); top 80.1 ps (1,022 of 2,243 port registers; 59.8 ps at TT on 5) | slice-S24, top-S8 |
| Electrical (slew, capacitance, fanout) | the command's bars | slice passed; top slew up to 0.681 ns on 114 pins | slice-S24, top-S8 |
| Crossings | every one listed and of its scheme | slice passed; top passed | slice-S24, top-S8 |
| Routing, DRC and LVS | the command's bars | slice on the RTL of `93afb92`: routing, DRC and LVS passed; top routing and LVS passed, DRC 2 markers of V1.S.2 | slice-S24, top-S8 |
| Static IR drop per rail, own level, full load | slice 0.5%, top 1.9% | slice 0.385% (VDD) and 0.471% (VSS) on the RTL of `93afb92`, worst at an SRAM clock buffer; 0.246% and 0.251% on the RTL of round 15; top 2.25% (VDD), 1.86% (VSS) | slice-S24, slice-S22, top-S8 |
| Static IR drop over both levels at 1.25 x full load | <= 3% | VDD 3.18% from the sign-off solutions (open); VDD 1.93%, VSS 1.64% scaled to the measured full load | `make check-ir` and `make power-reports` on slice-E9 and top-AA |
| Power at full load, sign-off command's window, TT | (reported) | slice 36.76 mW on the RTL of `93afb92` (36.42 mW on the RTL of round 15); top 196.11 mW (each slice at its own run's power, every SRAM at its busiest macro type's rate) | slice-S24, slice-S22, top-S8 |
| Power by load, TT, measured activity | (reported) | full 121.10 mW, quarter 40.48 mW, idle 8.15 mW, of which SRAM estimates 25.09, 7.61 and 2.50 mW | `make power-reports` on slice-E9 and top-AA |
| Idle and quarter-load cell power | <= 15%, <= 40% of full | idle 5.9%, quarter 34.2% of 96.01 mW | `make check-power` on slice-E9 and top-AA |
| Logic cells | ceilings 56,000 a slice, 30,000 for the top | slice 48,147 from synthesis on main's RTL (slice-E22; 47,438 with the five-entry buffer alone, 45,192 on the RTL of `93afb92`); top 38,591 from synthesis (35,714 logic cells) | slice-E22, slice-S24, top-S8 |
| Outline | slice <= 30,000 um2, top <= 227,000 um2 | slice 29,955 um2 on the RTL of `93afb92`, with the die capped; top 225,360 um2 on an older RTL; main's floorplan 228,614 um2 (over the goal) | slice-S24, top-S8, top-AE |
| Slice utilization | 52% | 56.8% on main's RTL after placement (7,555 um2 of cells in a core of 29,224 um2, CI at `9ae7cd8` and slice-E22; listed in `signoff/pending`); 56.6% on the RTL of `93afb92` after the tree, hold repair and ECO (7,398 um2 of cells and 9,033 um2 of macros in 29,212 um2); 55.3% on the RTL of round 15 | slice-S24, slice-S22 |
| Scan chain length | <= 500 flops | slice 21 chains, 20 of 483 and one of 480 (slice-E22, main's RTL); top 28 chains, longest 451 (top-Q) | scan stages |
| Scan shift through every chain | every bit | slice 16 chains, 2,048 bits; top with the slices 92 chains, 13,386 bits | `make check-scan` on slice-E9 and top-AA |
| Flops behind clock gates | >= 90% | slice 99.9% of 7,888; top 97.1% of 12,214 | `make check-gating` on slice-E9 and top-AA |
| SLVT share of cells | <= 32% | 0% of 289,590 cells | `make check-slvt` on slice-E9 and top-AA |
| No SRAM enabled without an access | every cycle, three loads | 0 of 25 macros in each of the workload, quarter and idle runs | `make check-sram-enable` on slice-E9 and top-AA |
| No unknown control output after reset | none | none in 1,857 cycles | `make check-xprop` at commit `ea0b647` |
| CI on a clean clone, empty HOME | about 17 min | 9 min 54 s at commit `58f2519` (passed, no other run on the machine); 12 min 0 s at `ea0b647` (passed) with the own checks and a trial global route running beside it; 23 min 43 s at `e6c2612` (passed) on a later, slower machine with the slice's 8-thread build beside it,, 29 min 14 s at `545ebe6` (passed) there with one single-threaded trial beside it (`runs/closure10.rst`, section 8), 16 min 10 s at `1618ad5` (passed) on that machine with the slice's 8-thread build beside it, 12 min 38 s at `67d37db` (passed) with the top's 8-thread global route beside it (`runs/closure11.rst`, section 11), 18 min 34 s at `f24f809` and 17 min 12 s at `33ac18f` (both passed) with the top's global route beside them (`runs/closure12.rst`, section 7), 32 min 2 s at `f7dd928` (passed, seed sweep open on the two listed runs) beside slice-E14's detailed route (`runs/closure13.rst`, section 9), 24 min 51 s at `1b7222c` (passed, seed sweep open on the two listed runs) beside slice-E15's ECO, 28 min 40 s at `b77ce53` (passed, seed sweep open on the workload at seeds 7 and 8) beside slice-E17's detailed route and the sign-off RTL checks (`runs/closure15.rst`, section 7), a run at `ae14374` stopped after 42 min in the seed sweep's bench build, whose generated C++ a bench case had made five times larger (fixed in `da62bbc`, `runs/closure16.rst`, section 4), 31 min 15 s at `b9d4504` and 31 min 26 s at `36be108` (both passed, seed sweep open on the listed control run) beside slice-E18's flow, 32 min 42 s at `ff5d3ca` (passed, the same) beside the top's first stages, 30 min 2 s at `8a20cfc` (passed, the same) beside the top's global route and another top build's tree stage, 26 min 39 s at `f09523b` (passed, the same) with no other run on the machine, 29 min 41 s at `1209b60` (passed, the same, with the name check) beside the own checks on placed databases, 31 min 16 s at `3054c36` (passed, the same) beside the slice's flow (`runs/closure19.rst`), 28 min 28 s at `aac0ca3` (passed, every seed, the floorplan check's utilization listed) beside slice-E21's flow, 33 min 31 s at `72c29f9` (passed, the same) beside slice-E21's detailed route (`runs/closure20.rst`), and 23 min 33 s at `9ae7cd8` (passed, every seed with the long load) beside slice-E22's flow (`runs/closure21.rst`) | `make -j4 ci` |

## Closed and open

Closed: the specification, interface, review and integration documents; the
protocol models; the control port's acknowledge across a core reset and the
order of a `PAGE_INIT` behind requests held in the router (commit
`fb23223`, each with its bench test); the order of responses, now served
in turn with a bound of 600 cycles at full load, and the stream of reads
and class-changing writes to one slice (commit `4740033`, with bench
tests in `80b5e6a` and `03f665a`); the arbiters' grant in one AND-OR
level from the offers (commit `01975a0`, proved equivalent to the module
before it) and a directed test of the 32-refusal bound at both ports
(commit `24a2ae8`); the RTL of both levels at full size,
with each change reasoned in its commit and run record; the stream of
reads and class-changing writes to one slice in random order, full load
at every seed and the eight-entry request queue (commit `93afb92`, with
the bench test in `5705c82`) and design review R33 and R34; runs of 16,
32 and 64 reads and class-changing writes to one slice, with the
five-entry return buffer and 20 scan chains a slice (commits `8e0bc5e`
and `eac2286`, with the bench test in `d9bfcb6`) and design review R36;
the response wait over one continuous full load, with staged responses in
drain order and a staging register for them under backlog (commits
`ab46d93` and `505db50`, with the bench test in `902dd73`) and design
review R37; the cause of the slice ECO stage's crash and the stage's
repairs on extracted parasitics with the wires taken off (`9ae7cd8`);
the testbench and its locked figures; bench, coverage and the mutant bars
on main's RTL at both levels (CI at `9ae7cd8`), with
the check of reads behind a read (`72c29f9`); synthesis through GDS
from an empty build folder of the slice on the RTL of `93afb92`
(slice-E18) and of the top on an older
RTL and flow (top-AA); the gate-level runs; the crossings, macros, routing and
LVS of both levels; on the RTL of `93afb92` every check of the slice (run
slice-S24 on slice-E19, `SIGNOFF PASS`, 28 passed, commit `85ed474`;
slice-S23 on slice-E18 had missed setup at SS by 18.3 ps); on the RTL of
round 15, every check of
the slice (run slice-S22 on slice-E17, `SIGNOFF PASS`, 28 passed); on the RTL of round 13, every check of the slice (slice-S18 on
slice-E13, `SIGNOFF PASS`; earlier slice-S14 to slice-S16);
the slice's build on the machine where slice-E11's ECO had stalled; the
top's `levels` check and its TT and output setup (top-S8); the top's VSS drop; the power reports by load, the
IR maps of each rail and level and the hand-off views on slice-E9 and
top-Y (`runs/closure8.rst`), the power reports and the top's IR maps again
on top-AA (`runs/closure9.rst`, section 7).

Open (each item that a check judges stands in `signoff/pending` or
`signoff/pending_seeds` with its figure):

- main's RTL (`runs/closure21.rst`) has not been signed off at either
  level, and `make signoff` has not been run on it. Slice-E22 was routed
  in detail with no violations; its ECO, final stage, GDS and views were
  not run to the end. The slice's
  ECO stage with its wires taken off ran its repairs through
  `repair_design` on slice-E21's routed database, and its hold repair and
  new route have not been run on this version of the stage. The top's ECO
  stage loads the route stage's guides (`8b0f2b8`) and has not been run.
  At 8 threads the slice's flow took 2.3 hours to its detailed route in
  slice-E21, and its ECO stage routes the slice again; the top's takes
  about 7 hours to its final stage.
- the top on main's RTL reached only its tree stage (top-AG, -255.3 ps,
  on slice-E22's placed views), against -226.8 ps in top-AF; the registered
  pressure at the arbiters (`2547cef`) was aimed at top-AF's worst path,
  and top-AG's paths were not read.
- the mutants that survive the sign-off command's draw on main's RTL
  (CI at `9ae7cd8`): at the slice the reset term of a drain-order entry's
  gate stuck at 0, `STAGE_LOADING` stuck at 0 in `stage_has` and
  `classify_mask[33]` inverted in the slot table; at the top the reset
  copy of response stage 3 stuck released, the clock of a drain-order
  entry's gate in slice 1 inverted, `write_data[75]` of pointer bank 0
  inverted and `~ctl_reset_n` stuck at 0 in the control port's gate. The
  two in the drain-order queue were not traced, and the bench has no test
  for them (`runs/closure21.rst`, section 4); the others keep the reasons
  of `runs/closure20.rst`, section 4, and `runs/mutants.rst`.
- `test=long_load` runs in `make seeds` and CI but not in the sign-off
  command's bench, which holds at most twelve runs.
- the top on main's flow: its global route, detailed route, final stage,
  GDS and sign-off have not been run at commit `2b1cccc` or later, so no routed
  top's SPEF has been read back with the tree stage's new names. Run
  top-AE reached the tree stage on the placed slice's views
  (`runs/closure19.rst`).
- the top's outline: 228,614 um2 (756.0 x 302.4 um) in main's floorplan
  against the goal of 227,000 um2. Four slices of 175.824 um with their
  channels and margins make a row of 756.0 um, and the 2.5:1 outline
  follows from it.
- the top's pending rows carry top-S8's figures, and `runs/signoff.csv`
  holds top-S8's record. A sign-off of main's top is judged against them.
  `make signoff` fails while the own checks' listed misses stand (flat
  timing, and the clock and IR over both levels), after it has given the
  top's verdict and every own check.
- the top has not been built on the slice's signed-off views
  (slice-E19's): the final stage's threshold swaps moved the setup arcs of
  `ret_valid`, `cmd_grant` and `rsp_grant` by 7 to 17 ps, so main's flow
  builds the top again from synthesis (run top-AD, `runs/closure18.rst`,
  section 5).
- the slice's IR drop on the RTL of `93afb92` is 0.471% on VSS against 0.5%, worst
  at one of the SRAM clock buffers that the tree stage adds; not traced.
- the bench's case of a response without data beside ten write commands
  bounds them at six, which assumes that the response is the only one
  waiting. On the RTL of `93afb92` control seed 6 missed it, with eight
  write commands, within the interface's bound (`runs/closure17.rst`,
  section 5). On main's RTL control passes at seeds 1 to 40. With the
  backlog threshold at 12 instead of 24 it missed at seeds 4 and 35 with
  eight write commands, and a trace of seed 4 showed the read's response
  behind the writes' responses without data, which the slot table serves
  in turn by slot index (`runs/closure21.rst`, section 3). The bound is
  unchanged, so the miss can come back at another seed.

- the top's setup: -201.6 ps at SS in top-S8, worst from the directory
  macro across the strip into slice 3, through repeaters that no setup
  repair resizes after the global route.
- the top's hold: -17.2 ps at SS and -14.3 ps at FF, on scan steps between
  the captured registers of two stages.
- the clock distribution of the top and over both levels: insertion
  1,172.5 ps and skew 407.9 ps over both levels, clock slew 180.4 ps and
  port-register skew 80.1 ps at the top (top-S8, on top-Y's tree).
- flat timing over both levels (func setup -256.0 ps, hold -14.3 ps at FF,
  shift hold -10.6 ps at FF); the slice's budget for its grants (294 ps)
  counts on the top's copy registers beside the slice pins; the grant
  paths over both levels were not read out of this run.
- the top's slew (0.681 ns on 114 pins, at split gate copies' enables and
  at the outputs of `mcmd_addr[5:0]`), IR on VDD (2.25%) and two DRC
  markers of V1.S.2. The VDD drop's worst node is where slice 3's current
  enters the top's grid; the markers' cause is given below.
- IR over both levels at 1.25 times full load from the sign-off solutions
  (VDD 3.18%), which take every SRAM at its busiest rate; scaled to the
  bench's measured full load it reads 1.93%.
- a new clock tree for the top, tie cells beside their pins and a last
  slew repair in the global route (`runs/closure9.rst`, sections 4 and 5)
  are on main but not yet routed in detail or signed off. On top-Y's scan
  database the tree took skew over both levels at the tree stage from
  242.1 to 119.9 ps and the clock pins over 60 ps of slew at the global
  route from 357 to 10. In trial top-K2 the last slew repair left the gate
  enables at up to 794 ps and setup at -153.3 ps after the global route.
  Main's flow rebuilds the top from placement.
- the hand-off's `shift` budgets at the top count from registers about
  60 ps later than sign-off's, because no clock edge passes an ICG held
  open by SE in OpenSTA on the kit's Liberty (`doc/integration.rst`,
  section 1).
- the slice's utilization: 56.8% after placement on main's RTL
  (slice-E22 and CI at `9ae7cd8`), against the 52% its floorplan was sized
  for and the floorplan check's window of 50 to 54%, which CI reports as a
  listed miss. The five-entry return buffer and the drain-order queue
  added about 2,000 flops, and the die is held within the specification's
  30,000 um2. On the RTL of `93afb92` it
  was 56.6% after the tree, hold repair and ECO (slice-S24).
- the flow does not repeat across machines at a fixed thread count
  (slice-E10 and slice-E11 differ), and the first stage that differs was
  not found. Slice-E13 was built from the floorplan of slice-E11 on that
  same machine. Main's slice flow from an empty build folder in round 19
  (slice-E20) repeated slice-E18 and slice-E19 to the digits
  (`runs/closure19.rst`, section 6); whether that was another machine is
  not known.
- the top's clock trunk: since commit `fd7d87f` its 15 nets take a
  non-default rule of twice the width and spacing on M4 to M7, its
  repeaters stand every 150 um, and each slice's gate is an ICGx8DC that
  drives the slice's clock pin with no buffer after it. On top-M's scan
  database the tree stage then read the slices' flops 63 ps earlier and
  the top's registers 20 ps earlier on the placement estimate, which does
  not see the wide wire; insertion over both levels is still 982.7 ps and
  skew 156.0 ps there (trial top-CT1, `runs/closure12.rst`, section 2).
  The strip's tree below its tap (380 to 535 ps) is the largest term.
- the top's global route stage takes about 170 minutes. With the global
  route as the source of parasitics each resizer move routed the changed
  nets again by FastRoute's maze route on the crowded horizontal layers,
  and the repairs stalled (top-N, top-N15 and top-Q, `runs/closure12.rst`,
  sections 3 and 5, and `runs/closure16.rst`, section 5). The stage now
  repairs slew and hold on the placement estimate and routes the changed
  nets once. On top-Q's tree database the first route took 140.7 minutes
  (0 overflow), the repairs 13.6 (2,357 hold buffers) and the incremental
  route 15.2 (trials top-QR and top-QR2, `runs/closure17.rst`, section 7). Hold after
  that route read -79.7 ps in the same session and +1.9 ps from the saved
  database, and the ECO on the routed database repairs it in either case.
- the top's detailed route and ECO keep V1 cuts 23 nm apart
  (`flow/common/v1_spacing.tcl`), against the V1.S.2 markers whose cause
  round 10 traced. The slice's route and ECO keep them too since slice-E15
  (`runs/closure14.rst`, section 2), but the top has not yet been routed
  with the rule.
- the top has not been routed in detail or signed off on slice-E13's
  views (run top-N was stopped in its global route stage's hold repair),
  and the own checks over both levels have not been run on it.
- an independent review of the clock distribution (design review,
  section 4, R21 to R28) found that the budget cannot meet 595 ps with the
  slice's measured tree (257.8 ps, 95.8 ps between its earliest and latest
  flops), that the tree stage's report adds only the slice's mean latency,
  and that the port registers of each interface are not on one branch.
- the top on main's RTL: on slice-E18's views run top-AC reached
  placement at -75.3 ps with ideal clocks and the tree stage at -206.2 ps,
  hold +7.0 ps (`runs/closure17.rst`, section 7), and its global route
  stage -119.4 ps and hold -47.8 ps on the routed estimate, with 152 pins
  over the slew limit; its detailed route was stopped (`runs/closure18.rst`,
  section 4). The
  stage's hold margin of 25 ps buffers nearly every scan step: 10,601 of
  the 11,811 endpoints under it are scan inputs. Main's flow builds the
  top again on slice-E19's views; top-AD reached the end of its global
  route stage at -154.6 ps, hold -50.8 ps and 175 pins over the slew
  limit on the routed estimate (`runs/closure18.rst`, section 5). The top has not been routed in detail or signed off on any RTL
  since round 13, and top-S8 signed an older RTL. The worst paths start
  at input ports and end at port registers and their clock gates, whose
  clock comes up to 150 ps before the mean arrival that the budgets count
  from.
- the workload run's power window covers the first full-load window of
  the new mix (about 10,200 cycles), and the sign-off command and the own
  power checks take its activity from a run with `+activity`, which skips
  only the throughput and wait goals (`runs/closure14.rst`, section 6).
  The quarter-load run keeps the old mix, and the power reports by load
  and their ratios have not been made again.

## Release 1.2

Release 1.2 hands over the databases of slice-E9 and top-Y, both on main's
RTL. It is not signed off as a whole: the slice passes, the top does not.
The verdicts of the runs on the released databases are given in the table
below.

| Level | Plain run | Release run |
|---|---|---|
| `cls_slice` | slice-S14 at `ba66b9f`: `SIGNOFF PASS`, 28 passed | slice-S15 at `00f780f`: `SIGNOFF PASS`, 29 passed |
| `spurge_cls` | top-S6 at `01ebabe`: `SIGNOFF OPEN`, 24 passed; ir, drc, slack, clocks, electrical open | top-S7 at `c7f149a`: `SIGNOFF FAIL`, 25 passed; ir, drc, slack, clocks, electrical failed |

The own checks on the released databases passed for scan shift, four-state
outputs, gating, SLVT share, SRAM enables and the power ratios, and failed
for flat timing, the clock over both levels and IR over both levels from
the sign-off solutions (`runs/closure8.rst`, section 4). The power reports
by load are in `runs/spurge_cls/power_top-S6.txt`, and the IR maps of
each rail in `runs/cls_slice/` and `runs/spurge_cls/` (the top's drawn
again from top-S8, whose drops equal top-S6's). The views were built
by `make handoff-views` from the sign-off copies in the folders of
slice-S15 and top-S6, which the rule checks against the flow's final
databases before writing. The pending rows of the release, each with its
figure, were those of commit `c7f149a`: the top's slack, electrical,
clocks, ir and drc, and the own checks' clock, flat timing and
power-report rows; `signoff/pending` now gives the same rows with top-S8's
figures. `make signoff handoff` no longer rebuilds this release's top:
main's flow has since changed the top's global route (commit `5cc252c`),
its placement, tree and global route again (`runs/closure9.rst`).

The slice of release 1.2 was changed at its causes in round 7
(`runs/closure7.rst`): the staging words' keep bytes are derived in the RTL
(the `rtl` check), the grants have a budget of 294 ps and come from copy
registers beside the slice pins, gate copies of five to eight sinks are
ICGx3 (clock slew), the ECO repairs setup first, and one clock leaf buffer
takes its LVT flavor for the last hold miss.

| Figure | slice-S12 (round 6) | slice-S14 (release 1.2) |
|---|---|---|
| Setup, SS | -114.3 ps, 1,252 endpoints | +7.9 ps |
| Hold, SS, TT, FF | +7.3, +11.0, +10.1 ps | +32.8, +20.4, +4.2 ps |
| Clock slew, TT | 62.96 ps on 7 pins | 39.5 ps |
| `rtl` check | 4 registers' next states differ | passes |
| IR drop, VDD and VSS | 0.377%, 0.328% | 0.297%, 0.302% |
| Mutants caught | 26 of 30 (control 17 of 20) | 26 of 30 (control 17 of 20) |
| Cell area, utilization | 7,247 um2, 56.3% | 7,323 um2, 56.5% |
| Power, TT | 34.36 mW | 34.34 mW |

## Release 1.1

Release 1.1 hands over the databases of slice-E7 and top-W, both with the
slot table fix. It is not signed off. The verdicts of the runs on the
released databases are given in the table below.

| Level | Plain run | Release run |
|---|---|---|
| `cls_slice` | slice-S10 at `cf744cb`: `SIGNOFF OPEN`, 26 passed; ir, drc, slack open | slice-S11 at `fc97529`: `SIGNOFF FAIL`, 26 passed; ir, drc, slack failed |
| `spurge_cls` | top-S4 at `b5f1bef`: stopped by the out-of-memory killer after 49 minutes, no verdict | top-S5 at `b5f1bef`: `SIGNOFF FAIL`, 23 passed; ir, drc, slack, clocks, electrical, levels, record failed |

The record check of top-S5 failed because `runs/signoff.csv` held top-S3's
setup figure; top-S5 then wrote its own, and later runs have written the
file again. The own checks on the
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
| `make -j4 ci` | the test command, with each level's RTL checks and coverage beside the slice flow: lock, design, bench and mutants at both levels, coverage, the bench at seeds 1 to 8, slice synthesis through placement, the top's synthesis on views of the placed slice, the floorplan check, the name check with its damaged copy and the early sign-off of both levels |
| `make signoff` | every level to GDS, the sign-off command on each, then the own checks and the power reports (hours). It stops where a flow stage or the slice's sign-off fails. Otherwise it gives the top's verdict and every own check, and fails if the top is not `SIGNOFF PASS` or `OPEN` or any own check fails |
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
