=========================
Spurge-CLS Design Review
=========================

The architecture of Spurge-CLS was reviewed before design work, from the
requirements and the architecture alone. Concrete cases were worked through it
step by step: ordinary traffic, limits with errors and mode changes, and the
area, timing, clock and power budgets. Every fault shown with a failing case
was fixed in the architecture, and Spurge-CLS Specification and Spurge-CLS
Interface describe the fixed design. The covering runs are the testbench runs
(``test=...``), the protocol models (``make model``), the four-state simulation
and sign-off timing.


1. First review
===============

The findings of the first review are listed in the table below.

+-----+------------------------+----------+------------------------+------------------------------+
| No. | Failing case           | Severity | Fix, or reason for     | Covered by                   |
|     |                        |          | none                   |                              |
+=====+========================+==========+========================+==============================+
| R1  | Requests and read      | critical | Read returns have      | ``test=hazards``, ``make     |
|     | returns had one slice  |          | their own slice input  | model`` (deadlock and        |
|     | input register. A read |          | and a two-entry return | response count)              |
|     | held there by a line   |          | buffer. A request's    |                              |
|     | hazard behind an       |          | data goes into the     |                              |
|     | allocating write of    |          | staging buffer in S0   |                              |
|     | the same line met a    |          | and its control fields |                              |
|     | return three cycles    |          | wait in an eight-entry |                              |
|     | later, which has no    |          | queue, so the input    |                              |
|     | ready. One of them was |          | register frees every   |                              |
|     | overwritten, so a      |          | cycle                  |                              |
|     | request never got its  |          |                        |                              |
|     | response and its slot  |          |                        |                              |
|     | leaked until the slice |          |                        |                              |
|     | stopped                |          |                        |                              |
+-----+------------------------+----------+------------------------+------------------------------+
| R2  | Returns took the slice | high     | The router stalls only | ``test=workload``            |
|     | input ahead of         |          | on a slice that        | (``sustained_rate_pct``)     |
|     | requests, and one held |          | refuses, and a slice   |                              |
|     | request stalled the    |          | refuses only with its  |                              |
|     | router for every       |          | request queue full, no |                              |
|     | slice. A cycle count   |          | free slot or its       |                              |
|     | of those rules gave 74 |          | return buffer full.    |                              |
|     | to 94% sustained       |          | Returns have their own |                              |
|     | acceptance at full     |          | bus                    |                              |
|     | load against 99.5%     |          |                        |                              |
+-----+------------------------+----------+------------------------+------------------------------+
| R3  | A lookup, a loop       | high     | The loop uses the row  | ``test=rates``               |
|     | re-read and a loop     |          | read in S1, with later | (``slice_interval_cycles``), |
|     | write made three       |          | L5 writes to that row  | ``make model`` (forwarded    |
|     | pointer-bank accesses  |          | forwarded into it.     | row)                         |
|     | a request. Allocating  |          | Lookups use even       |                              |
|     | writes to local pages  |          | cycles and L5 writes   |                              |
|     | 0, 2, 4 and 6 (all     |          | odd cycles             |                              |
|     | bank 0) at one every   |          |                        |                              |
|     | two cycles needed 1.5  |          |                        |                              |
|     | accesses a cycle, and  |          |                        |                              |
|     | a lookup and a re-read |          |                        |                              |
|     | fell in one cycle with |          |                        |                              |
|     | no stall               |          |                        |                              |
+-----+------------------------+----------+------------------------+------------------------------+
| R4  | Init wrote one pointer | high     | Init writes all eight  | ``test=remap``               |
|     | row. After a remap,    |          | pointer rows and both  |                              |
|     | line 9 (row 1) still   |          | bitmap rows, and the   |                              |
|     | read its old block     |          | mapped bit is set only |                              |
|     | with OK, and a later   |          | when it ends           |                              |
|     | write freed a block    |          |                        |                              |
|     | under a set 64-byte    |          |                        |                              |
|     | bit, which was then    |          |                        |                              |
|     | given out twice. A     |          |                        |                              |
|     | read two cycles behind |          |                        |                              |
|     | the init also looked   |          |                        |                              |
|     | up before the init's   |          |                        |                              |
|     | write                  |          |                        |                              |
+-----+------------------------+----------+------------------------+------------------------------+
| R5  | A synchronous reset    | high     | Every clock gate is    | Four-state simulation,       |
|     | did not reach flops    |          | forced open while its  | ``test=core_reset``          |
|     | behind a gate that the |          | domain's reset is      |                              |
|     | reset itself kept      |          | asserted, and the      |                              |
|     | closed. An idle        |          | shortest reset is      |                              |
|     | slice's valid bits     |          | specified              |                              |
|     | stayed unknown after   |          |                        |                              |
|     | power-up, and the      |          |                        |                              |
|     | first request carried  |          |                        |                              |
|     | the unknown to         |          |                        |                              |
|     | ``mcmd_valid``         |          |                        |                              |
+-----+------------------------+----------+------------------------+------------------------------+
| R6  | A ``PAGE_INIT`` open   | high     | A control access open  | ``test=core_reset``          |
|     | across a core reset    |          | during a core reset is |                              |
|     | completed after it and |          | acknowledged without   |                              |
|     | mapped a page whose    |          | effect.                |                              |
|     | directory entry the    |          | ``CORE_RESET_SEEN``    |                              |
|     | reset had left         |          | records the reset, and |                              |
|     | undefined, so          |          | ``PAGE_INIT`` has no   |                              |
|     | ``mcmd_addr`` became   |          | effect while it is set |                              |
|     | unknown or pointed at  |          |                        |                              |
|     | an old region          |          |                        |                              |
+-----+------------------------+----------+------------------------+------------------------------+
| R7  | Counting one stage a   | medium   | A read command carries | ``test=rates``               |
|     | cycle, an uncontended  |          | no data and skips the  | (``read_command_cycles``)    |
|     | read reached           |          | staging read. The      |                              |
|     | ``mcmd_valid`` in      |          | cycle count is 7, or 8 |                              |
|     | cycle 11 against the   |          | when the lookup waits  |                              |
|     | limit of 10            |          | for an even cycle      |                              |
+-----+------------------------+----------+------------------------+------------------------------+
| R8  | A second allocating    | medium   | The younger request's  | ``test=rates``               |
|     | write to one line      |          | S2 takes the older     | (``page_loop_cycles``),      |
|     | waited until the first |          | one's new entry from   | ``test=hazards``, ``make     |
|     | passed L5 and then     |          | L4. Its command entry  | model``                      |
|     | needed S1 and S2       |          | is queued after the    |                              |
|     | again, so it ran every |          | older one's, and write |                              |
|     | 8 cycles against 6     |          | data is read from      |                              |
|     |                        |          | staging as the entry   |                              |
|     |                        |          | leaves, so no          |                              |
|     |                        |          | forwarded read         |                              |
|     |                        |          | overtakes the write it |                              |
|     |                        |          | depends on             |                              |
+-----+------------------------+----------+------------------------+------------------------------+
| R9  | At the slow corner the | none     | Not a fault. Port      | Sign-off timing (port        |
|     | memory-command         |          | budgets count from the | budgets, port-register skew, |
|     | registers at the end   |          | mean clock arrival at  | both corners)                |
|     | of a 970 um trunk      |          | the port registers, so |                              |
|     | appeared to leave only |          | insertion delay does   |                              |
|     | 441 ps for insertion   |          | not consume them. What |                              |
|     | delay under a 590 ps   |          | matters is the spread  |                              |
|     | output budget          |          | of those arrivals, so  |                              |
|     |                        |          | each interface's port  |                              |
|     |                        |          | registers are placed   |                              |
|     |                        |          | together on one clock  |                              |
|     |                        |          | branch                 |                              |
+-----+------------------------+----------+------------------------+------------------------------+


2. Second review
================

A second review of the architecture found the cases in the table below.

+-----+-----------------------------+----------+-----------------------------+-------------------+
| No. | Failing case                | Severity | Fix, or reason for none     | Covered by        |
+=====+=============================+==========+=============================+===================+
| R10 | A region moved to a page in | high     | A ``DIR_BASE`` or           | ``test=remap``,   |
|     | another slice could be      |          | ``WINDOW_BASE`` write stops | ``test=cases``,   |
|     | overwritten by an old write |          | acceptance and waits until  | ``make model``    |
|     | still queued in the first   |          | every memory command of     |                   |
|     | slice, because the slices   |          | every earlier request has   |                   |
|     | keep no order between them  |          | been taken at ``mcmd_*``    |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R11 | With ``rsp_ready`` low the  | high     | The router's responses go   | ``test=control``  |
|     | router could not stall its  |          | through a response queue,   |                   |
|     | own MISS and UNMAPPED       |          | and request acceptance      |                   |
|     | responses, so they were     |          | stops before that queue     |                   |
|     | lost                        |          | could overflow              |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R12 | A page init and the loop of | high     | An init occupies the        | ``test=remap``,   |
|     | another page in the same    |          | slice's loop start until    | ``make model``    |
|     | slice could write one       |          | its last pointer row is     | (one access a     |
|     | pointer bank in the same    |          | written, so no other loop   | cycle for each    |
|     | cycle                       |          | starts during its 16 cycles | SRAM)             |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R13 | A request arriving during a | medium   | Settled. Requests to the    | ``test=remap``    |
|     | page's first initialization |          | page get UNMAPPED until the |                   |
|     | was both held behind the    |          | mapped bit is set, and      |                   |
|     | init and answered UNMAPPED  |          | ``PAGE_INIT`` is            |                   |
|     |                             |          | acknowledged only after     |                   |
|     |                             |          | that                        |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R14 | A rewritten directory entry | high     | A ``DIR_BASE`` write clears | ``test=remap``    |
|     | could be combined with the  |          | the page's mapped bit, so   |                   |
|     | pointers and bitmaps of the |          | the page answers UNMAPPED   |                   |
|     | page's old region           |          | until it is initialized     |                   |
|     |                             |          | again                       |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R15 | The response order of a     | medium   | Settled. Responses may      | ``test=hazards``, |
|     | read and a later write of   |          | leave in any order and are  | ``test=random``   |
|     | one line was implied by the |          | matched by tag. The data    |                   |
|     | architecture but not kept   |          | returned still follows      |                   |
|     | by the pipeline             |          | acceptance order            |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+


3. Review of the strip bus and router gate changes
==================================================

A third review covered the top's strip bus stages, output queues and reset
copies (commit ``17eb5ef``) and the router gates and registered ``init_done``
(commit ``e606348``), from the requirements, the specification and the RTL,
with random and directed simulations of the output path. It found no word
lost, duplicated or reordered, no handshake broken, no register loaded outside
its gate and no word left behind after a core reset. Its cases are listed in
the table below.

+-----+-----------------------------+----------+-----------------------------+-------------------+
| No. | Failing case                | Severity | Fix, or reason for none     | Covered by        |
+=====+=============================+==========+=============================+===================+
| R16 | The read-latency table of   | medium   | Table recounted. The worst  | ``test=rates``    |
|     | section 5.1 was one cycle   |          | uncontended read gives      | (limit 10)        |
|     | short. The worst read       |          | ``mcmd_valid`` in cycle 10, |                   |
|     | raises ``mcmd_valid`` in    |          | exactly at the limit        |                   |
|     | cycle 10, not 9             |          |                             |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R17 | The router's skid entry     | low      | Stated in section 7.3 as    | power reports     |
|     | (560 flops) loads at every  |          | the exception. A load       |                   |
|     | request that reaches the    |          | multiplexer on              |                   |
|     | port entry, 4,000 openings  |          | ``skid_load`` waits for the |                   |
|     | for 3 loads in the workload |          | next RTL change             |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R18 | The specification counted   | low      | Count corrected in sections | scan stage        |
|     | eight reset copies. The RTL |          | 7.2 and 7.4. The scan stage | (chains by cell   |
|     | has sixteen, one in each    |          | leaves them out by cell     | type)             |
|     | bus stage as well           |          | type, so the chains were    |                   |
|     |                             |          | not affected                |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R19 | Section 7.3 gave the base   | low      | Text corrected. The missing | none              |
|     | gate's opening wrongly, and |          | assertion waits for the     |                   |
|     | the router's data gate has  |          | next RTL change, since its  |                   |
|     | no assertion beside it      |          | load lies inside its        |                   |
|     |                             |          | opening by construction     |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R20 | The README and a comment of | low      | README rewritten with this  | none              |
|     | the top's SDC still         |          | round's figures. The SDC    |                   |
|     | described the design before |          | comment waits, since any    |                   |
|     | ``17eb5ef``                 |          | SDC change sends the top    |                   |
|     |                             |          | back to placement           |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+

The review did not cover gate-level simulation, the timing of the new load
multiplexers, scan shift and capture, the flow's gate copies, a control reset
while a page init is awaited, or any formal proof.


4. Review of the clock distribution
===================================

The changed clock distribution of the top (specification section 8.3 and
the top's tree stage at commit ``bc6a032``) had an independent review,
apart from its design, from the requirements, the design documents, the
tree stage's logs of trial top-CT1 and a timing probe of its database at
SS on the placement estimate. The findings are listed in the table below.
None is fixed yet; each stands among the open clock items.

+-----+-----------------------------+----------+-----------------------------+-------------------+
| No. | Failing case                | Severity | Fix, or reason for none     | Covered by        |
+=====+=============================+==========+=============================+===================+
| R21 | The slice's own tree takes  | critical | Open. A new budget on the   | sign-off          |
|     | 257.8 ps (305.7 ps to its   |          | built outline, with a       | ``clocks``, ``make|
|     | latest flop) against 175 ps |          | smaller slice tree and a    | check-clock``     |
|     | in the budget. The gate of  |          | slice clock pin nearer its  |                   |
|     | ``u_slice3`` is 830 um of   |          | sinks, needs a slice        |                   |
|     | wire from the clock port,   |          | rebuild                     |                   |
|     | so even at the budget's own |          |                             |                   |
|     | wire rates its latest flop  |          |                             |                   |
|     | lands near 681 ps (mean     |          |                             |                   |
|     | latency) or 729 ps          |          |                             |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R22 | The slice's earliest and    | critical | Open. The tree stage's      | ``make            |
|     | latest flops are 95.8 ps    |          | report should add the       | check-clock``     |
|     | apart, nearly the whole     |          | view's min and max arcs,    | (counts each flop |
|     | 100 ps skew limit. The tree |          | and the slice tree needs a  | at its own pin)   |
|     | stage adds only the mean    |          | skew share of about 40 ps   |                   |
|     | latency, so it reports      |          |                             |                   |
|     | 156.0 ps of skew over both  |          |                             |                   |
|     | levels where about 192.3 ps |          |                             |                   |
|     | is present                  |          |                             |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R23 | The tree is balanced on the | high     | Open. Top-N's extracted     | final stage,      |
|     | placement estimate, which   |          | figures are the first test; | sign-off          |
|     | times every clock net as    |          | the trunk could be routed   | ``clocks``        |
|     | default-width M5 wire and   |          | and timed first, then       |                   |
|     | does not see the trunk's    |          | balanced                    |                   |
|     | wide rule. Routing should   |          |                             |                   |
|     | move the slices about 40 ps |          |                             |                   |
|     | earlier against the strip   |          |                             |                   |
|     | (hand estimate)             |          |                             |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R24 | No step balances the slices | high     | Open. One target arrival,   | ``make            |
|     | against the strip. The      |          | with each tap padded to it  | check-clock``     |
|     | slices' flops arrive 62 to  |          | from measured arrivals      |                   |
|     | 66 ps before the strip's    |          |                             |                   |
|     | mean of 903.9 ps            |          |                             |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R25 | One strip tap gives 9 to 10 | high     | Open. One tap per slice     | sign-off          |
|     | levels of buffers, with     |          | column off the trunk, the   | ``clocks``        |
|     | runs of four single-fanout  |          | lighter taps padded to      |                   |
|     | ``BUFx12f`` 46 um apart. A  |          | equal depth                 |                   |
|     | register 14 um from the tap |          |                             |                   |
|     | gets its clock 437 ps after |          |                             |                   |
|     | it, by a detour to          |          |                             |                   |
|     | x = 542 um and back         |          |                             |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R26 | The tree builder's own      | medium   | Open. Pad each subtree on   | tree stage log    |
|     | balancing prints no clock   |          | its own mean                |                   |
|     | name and 1,001 CTS-0179     |          |                             |                   |
|     | lines. The ungated tree's   |          |                             |                   |
|     | padding added 136.5 ps      |          |                             |                   |
|     | where 121.7 ps was needed,  |          |                             |                   |
|     | so it lands 19.2 ps after   |          |                             |                   |
|     | the gated registers         |          |                             |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R27 | Each interface's port       | high     | Open. One branch of equal   | sign-off          |
|     | registers are not on one    |          | depth for each interface's  | ``clocks``        |
|     | branch, as section 8.2      |          | port registers              | (port-register    |
|     | asks. 17 of the 521         |          |                             | skew)             |
|     | read-return registers lie   |          |                             |                   |
|     | outside 58.8 ps of the      |          |                             |                   |
|     | mean (``return_valid``      |          |                             |                   |
|     | +78.0 ps, ``ret_data[0]``   |          |                             |                   |
|     | -68.4 ps)                   |          |                             |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+
| R28 | Section 8.3 still derives   | low      | The measured terms were     | none              |
|     | its budget from the old     |          | added beside it; the        |                   |
|     | outline and 250 um          |          | derivation waits for the    |                   |
|     | repeaters, and its sum      |          | new budget of R21           |                   |
|     | gives 409 ps where          |          |                             |                   |
|     | 64 + 0.43 x 810 is 412 ps   |          |                             |                   |
+-----+-----------------------------+----------+-----------------------------+-------------------+

The review did not cover routed or extracted figures of the new trunk,
clock slew at TT, the fast corner, hold, shift mode, the slice gates'
enable slack, or whether the slice's arcs carry derates.

5. Review of the response order and arbitration
===============================================

The changes of commit ``4740033`` (held slot-table offers, a write command
beside a response without data, the held-back read, returns entering the
response queue whenever it has room, and arbitration by pressure) had an
independent review, apart from their design, from the requirements, the
draft documents, the change and bench runs of its own, among them the
workload at seeds 1 to 8, the random run at seeds 1 to 25, and runs with
the ready pins held low for up to 3,000 cycles. It found no lost,
duplicated or misrouted word. Its findings are listed in the table below.

+-------+-------------------------------+------------+-------------------------------+---------------------+
| No.   | Failing case                  | Severity   | Fix, or reason for none       | Covered by          |
+=======+===============================+============+===============================+=====================+
| R29   | Rows of signoff/pending for   | high       | Rows removed. The workload    | sign-off ``bench``; |
|       | the workload and mixed-stream |            | also runs at seed 8, where it | ``make seeds``      |
|       | runs still stood with the old |            | misses, so that the sign-off  |                     |
|       | figures, while both runs pass |            | bench judges the miss         |                     |
|       | at the bench's default seed,  |            |                               |                     |
|       | so the sign-off bench failed  |            |                               |                     |
|       | on stale rows                 |            |                               |                     |
+-------+-------------------------------+------------+-------------------------------+---------------------+
| R30   | Interface section 9 lacked    | medium     | Ports added and the rule      | none                |
|       | ``rsp_has_data`` and          |            | restated                      |                     |
|       | ``pressure`` and said that    |            |                               |                     |
|       | both request lines rise       |            |                               |                     |
|       | together only for a read      |            |                               |                     |
|       | command, while a write        |            |                               |                     |
|       | command now goes beside a     |            |                               |                     |
|       | response without data         |            |                               |                     |
+-------+-------------------------------+------------+-------------------------------+---------------------+
| R31   | The response port row said    | low        | Row restated with the levels, | none                |
|       | that the slices with the      |            | their thresholds and the      |                     |
|       | fewest free slots go first    |            | counting of refusals          |                     |
|       | and the router ranks first.   |            |                               |                     |
|       | Slices at 17 and 31 free      |            |                               |                     |
|       | slots are at one level and    |            |                               |                     |
|       | take turns, and the router    |            |                               |                     |
|       | ranks with level 3            |            |                               |                     |
+-------+-------------------------------+------------+-------------------------------+---------------------+
| R32   | Specification rule 5 said     | low        | Rule restated                 | ``control``         |
|       | that a waiting response is    |            |                               | (exactly seven)     |
|       | offered only after the        |            |                               |                     |
|       | seventh write grant. A        |            |                               |                     |
|       | response without data is      |            |                               |                     |
|       | offered beside the first six  |            |                               |                     |
+-------+-------------------------------+------------+-------------------------------+---------------------+
| R33   | The ``rsp_grant`` term in     | low        | Fixed in ``93afb92``: the     | none                |
|       | ``return_ready`` of the       |            | term and the comment are gone |                     |
|       | output stage changes no       |            |                               |                     |
|       | output, since nothing is      |            |                               |                     |
|       | pushed into a full response   |            |                               |                     |
|       | queue, and its comment        |            |                               |                     |
|       | implies that a return can     |            |                               |                     |
|       | enter as the last word leaves |            |                               |                     |
+-------+-------------------------------+------------+-------------------------------+---------------------+
| R34   | Two comments state the        | low        | Counts updated from           | none                |
|       | earlier rules: the output     |            | slice-E17's floorplan and     |                     |
|       | stage says that a write       |            | scan stages. Both comments    |                     |
|       | command is never offered      |            | restated in ``93afb92``       |                     |
|       | beside a response, and the    |            |                               |                     |
|       | slot table that a slot passed |            |                               |                     |
|       | over comes up a cycle later.  |            |                               |                     |
|       | The slice's pin and scan-flop |            |                               |                     |
|       | counts in the specification   |            |                               |                     |
|       | were those of the earlier RTL |            |                               |                     |
+-------+-------------------------------+------------+-------------------------------+---------------------+
| R35   | The arbiters' grant now       | high       | Fixed in ``01975a0``. Whether | top timing          |
|       | passes the level select ahead |            | one offer keeps another from  |                     |
|       | of the round robin: unsized   |            | its grant is formed beside    |                     |
|       | and without wires, request to |            | the offers from the levels,   |                     |
|       | grant grew from 4 to 6 gates  |            | counters and priority flops,  |                     |
|       | (226 to 374 ps) with five     |            | which leaves one AND-OR level |                     |
|       | sources and from 4 to 7 (176  |            | from offer to grant. Yosys    |                     |
|       | to 487 ps) with four, at SS.  |            | proves the module equivalent  |                     |
|       | The grant paths already       |            | to the reviewed one at 4 and  |                     |
|       | missed in top-L and top-P     |            | 5 sources. The top's routed   |                     |
|       |                               |            | timing of it is open          |                     |
+-------+-------------------------------+------------+-------------------------------+---------------------+
| R36   | Runs of reads and writes that | high       | Fixed in ``8e0bc5e``: five    | ``test=rates``      |
|       | change a line's class, 16 to  |            | entries, the oldest offered   |                     |
|       | 64 of each, reached a slice   |            | first, two of them in the     |                     |
|       | at one every 2.05 to 2.44     |            | response queue. Runs take     |                     |
|       | cycles. The two-entry return  |            | 2.000 to 2.006 cycles at      |                     |
|       | buffer let one entry into the |            | seeds 1 to 8                  |                     |
|       | response queue at a time, so  |            |                               |                     |
|       | a burst of returns forced     |            |                               |                     |
|       | entries into the staging      |            |                               |                     |
|       | buffer while a write run      |            |                               |                     |
|       | needed the port in every      |            |                               |                     |
|       | cycle                         |            |                               |                     |
+-------+-------------------------------+------------+-------------------------------+---------------------+
| R37   | Over one continuous full load | high       | Fixed in ``ab46d93``: staged  | ``test=long_load``  |
|       | responses waited up to 739    |            | responses leave in drain      | (``long_load_wait_  |
|       | cycles against 600. Staged    |            | order, and with 24 or more    | cycles``)           |
|       | responses were served in turn |            | waiting a response takes a    |                     |
|       | by slot index, and read data  |            | free staging register ahead   |                     |
|       | waited behind write commands  |            | of a second write command.    |                     |
|       | for the two staging registers |            | The long load's worst wait is |                     |
|       | while the writes' responses   |            | 463 to 492 cycles at seeds 1  |                     |
|       | left freely                   |            | to 8                          |                     |
+-------+-------------------------------+------------+-------------------------------+---------------------+

The review did not cover synthesis, placement or timing of either level with
the change, gate-level runs, mutants, coverage, scan, power or IR. No
directed test reached the 32-refusal bound then. The control run now has one
at each port, for each slice in turn. R36 and R37 have not been laid out at
the top or signed off at either level.
