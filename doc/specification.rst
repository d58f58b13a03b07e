=============================
Spurge-CLS Specification
=============================

Spurge-CLS is the compressed line store of a memory compression controller. It
keeps a pointer for every 64-byte line of 256 pages of DRAM, gives each
compressed line a block of 8, 16, 32 or 64 bytes from its page's region with a
buddy allocator, holds write data until the memory controller takes it, and
extracts read blocks from the frames that DRAM returns. The processor carries
six of these stores, one for each memory-controller pair.

The store is built in ASAP7 at 850 MHz. Four identical hardened slices
(``cls_slice``, instances ``u_slice0`` to ``u_slice3``) sit under the top
``spurge_cls``, which holds the request router, the page directory, the
arbiters of the two outgoing ports and the control port. The design has about
127,000 placed cells (about 28,000 in each slice and 15,000 of the top's own)
and 25 SRAM macros. The limits in this document are the specification's.

The RTL was frozen at commit ``76ec1f6``. Every later RTL change has a reason
from a report, a review or a failing test, written in its commit and in a run
record. The last three are the count of seven write commands of commit
``fda6159``, the registered grant that follows it and the response turn of
commit ``009bf3d``, all in the run record Registered Grant.


1. Addressing and storage
=========================

1.1 Address fields
------------------

A request carries a 36-bit line address. Firmware places a window of 256
consecutive pages, aligned to 256 pages, with ``WINDOW_BASE``. The fields taken
from the address are listed in the table below.

+--------------+----------------------------------+----------------------------------------------+
| Field        | Bits                             | Use                                          |
+==============+==================================+==============================================+
| Page         | ``addr[35:6]``                   | Page number (30 bits)                        |
+--------------+----------------------------------+----------------------------------------------+
| Line         | ``addr[5:0]``                    | Line within the page                         |
+--------------+----------------------------------+----------------------------------------------+
| Window check | page ``[29:8]``                  | In the window when equal to                  |
|              |                                  | ``WINDOW_BASE[21:0]``                        |
+--------------+----------------------------------+----------------------------------------------+
| Window index | page ``[7:0]``                   | Directory entry and mapped bit               |
+--------------+----------------------------------+----------------------------------------------+
| Slice        | index ``[1:0]``                  | Consecutive pages go to different slices     |
+--------------+----------------------------------+----------------------------------------------+
| Local page   | index ``[7:2]``                  | Page within the slice (0 to 63)              |
+--------------+----------------------------------+----------------------------------------------+
| Pointer bank | local page ``[0]``               | Bank 0 or 1 of the pointer table             |
+--------------+----------------------------------+----------------------------------------------+
| Pointer row  | ``{local page[5:1], line[5:3]}`` | Row of eight entries (0 to 255)              |
+--------------+----------------------------------+----------------------------------------------+
| Entry        | ``line[2:0]``                    | Entry k in row bits ``[16k+15:16k]``         |
+--------------+----------------------------------+----------------------------------------------+

1.2 Regions and frames
----------------------

Each page owns a region of F frames of 64 bytes in DRAM. F is ``FRAMES`` in the
package ``cls_pkg``, planned at 32 and accepted from 24 to 32. It is a package
constant because a hardened block cannot take a parameter override. Throughput
does not depend on it. A region starts on a 2 KiB boundary whatever F is, so
the 40-bit memory address of a frame is ``{base[28:0], frame[4:0], 6'b0}`` and
needs no adder.

A block of class c (0 to 3) is 8 << c bytes long. Block n of class c starts at
byte n x (8 << c) of the region, so it lies in frame n >> (3 - c) at granule (n
<< c) mod 8, where a granule is 8 bytes.

1.3 Storage
-----------

The storage of one slice and of the top is listed in the table below.

+---------------------+------------------+---------------+--------------------------------------+
| Store               | Macro            | Entry         | Contents                             |
+=====================+==================+===============+======================================+
| Pointer table,      | 2 x              | 16 bits, 8 a  | One pointer entry for each line of   |
| banks 0 and 1       | fakeram_256x128  | row           | the slice's 64 pages                 |
+---------------------+------------------+---------------+--------------------------------------+
| Leaf bitmap         | fakeram7_64x256  | 256 bits a    | 8F bits, one for each 8-byte block   |
|                     |                  | page          |                                      |
+---------------------+------------------+---------------+--------------------------------------+
| Upper bitmap        | fakeram7_64x256  | 256 bits a    | 4F bits for 16-byte, 2F for 32-byte  |
|                     |                  | page          | and F for 64-byte blocks             |
+---------------------+------------------+---------------+--------------------------------------+
| Staging buffer      | 2 x              | 512 bits a    | 64 slots, low half in one macro and  |
|                     | fakeram7_64x256  | slot          | high half in the other               |
+---------------------+------------------+---------------+--------------------------------------+
| Page directory      | fakeram7_256x34  | 34 bits a     | Region base ``[28:0]`` and five      |
| (top)               |                  | page          | state bits ``[33:29]``               |
+---------------------+------------------+---------------+--------------------------------------+
| Mapped pages (top)  | flops            | 1 bit a page  | Set when the page has been           |
|                     |                  |               | initialized                          |
+---------------------+------------------+---------------+--------------------------------------+

Each slice has six macros and the top one, 25 in all. The pointer entry
(``pointer_t``) is laid out as the table below shows.

+-------------+----------+-----------------------------------------+
| Bits        | Field    | Meaning                                 |
+=============+==========+=========================================+
| ``[0]``     | valid    | The line holds a block                  |
+-------------+----------+-----------------------------------------+
| ``[2:1]``   | size     | Class of the block                      |
+-------------+----------+-----------------------------------------+
| ``[7:3]``   | frame    | Frame of the block in the region        |
+-------------+----------+-----------------------------------------+
| ``[10:8]``  | granule  | First granule of the block in the frame |
+-------------+----------+-----------------------------------------+
| ``[15:11]`` | reserved | Written as zero                         |
+-------------+----------+-----------------------------------------+

The bitmap rows are laid out as the table below shows. A bit is set when its
block is free at exactly that level. Two buddies are never both set, and a set
bit never lies under a set ancestor.

+-------+---------------+-------------------------------------+
| Row   | Bits          | Blocks                              |
+=======+===============+=====================================+
| Leaf  | ``[8F-1:0]``  | 8-byte block i in bit i             |
+-------+---------------+-------------------------------------+
| Upper | ``[4F-1:0]``  | 16-byte blocks                      |
+-------+---------------+-------------------------------------+
| Upper | ``[6F-1:4F]`` | 32-byte blocks                      |
+-------+---------------+-------------------------------------+
| Upper | ``[7F-1:6F]`` | 64-byte blocks (one for each frame) |
+-------+---------------+-------------------------------------+
| Both  | above those   | Zero                                |
+-------+---------------+-------------------------------------+

An initialized page has its F 64-byte bits set, all other bitmap bits clear and
all pointer entries invalid (all zeros).


2. Operations
=============

2.1 Requests
------------

The opcodes are read (0), write (1) and free (2). Opcode 3 is reserved at the
request port and is answered by the router without effect. The slice uses
opcode 3 (``OP_INIT``) internally to initialize a page. A write carries the new
class of its line. Every accepted request gets exactly one response, whose
contents are defined in Spurge-CLS Interface, section 3.

The effect of each request on a mapped page in the window is given in the table
below.

+---------------------------+---------------------------------------------+----------------------+
| Request                   | Effect                                      | Memory command       |
+===========================+=============================================+======================+
| Read, valid line          | None                                        | One read of the      |
|                           |                                             | frame                |
+---------------------------+---------------------------------------------+----------------------+
| Read, invalid line        | None                                        | None                 |
+---------------------------+---------------------------------------------+----------------------+
| Write, same class as the  | Written in place, pointer and bitmaps       | One write of the     |
| valid line                | unchanged                                   | block                |
+---------------------------+---------------------------------------------+----------------------+
| Write, invalid line or    | Allocating, in the page loop                | One write of the new |
| new class                 |                                             | block, none on       |
|                           |                                             | NOSPACE              |
+---------------------------+---------------------------------------------+----------------------+
| Free, valid line          | Block freed and merged, pointer cleared     | None                 |
+---------------------------+---------------------------------------------+----------------------+
| Free, invalid line        | None                                        | None                 |
+---------------------------+---------------------------------------------+----------------------+

A request to a page outside the window gets MISS and a request to an unmapped
page in the window gets UNMAPPED. Neither changes anything.

2.2 Allocation
--------------

An allocating operation first frees the line's old block, if the line is valid,
and merges it with its free buddies for up to three levels. It then searches
the levels from the new class upwards and takes the lowest-numbered free block
of the smallest level that has one. The block is split down to the new class,
keeping the lower half at each step and marking the upper half free at the
level below. The new pointer is ``{valid, class, frame, granule}`` of the
block. Because the search runs after the free, a line can get its own old block
back.

When no level has a free block, the status is NOSPACE. The bitmap rows and the
pointer row are left as they were (the loop skips its write-back), so the line
keeps its old block and data, and no memory command is formed. The search order decides every block address, and
the reference model follows it exactly: lowest level first, then lowest index.

2.3 Page mapping
----------------

Firmware maps a page by writing its directory entry and then writing
``PAGE_INIT`` with its window index. The top stops request acceptance until
every request accepted before the access opened has left the router for its
slice. It then clears the page's mapped bit and sends an init operation to the
page's slice, so the init is ordered behind every request accepted before the
access opened. The init writes all eight pointer rows of the page as
invalid and both bitmap rows with the F frames free. The slice then pulses
``init_done``, the top sets the mapped bit and the ``PAGE_INIT`` write is
acknowledged. Until then requests to the page get UNMAPPED, so no request ever
waits in a slice behind an init.

Writing ``WINDOW_BASE`` clears every mapped bit, and writing ``DIR_BASE``
clears the mapped bit of its entry. Both writes wait for a drain (section 4).
The store does not check that regions of different pages are disjoint, and
overlapping regions give undefined data.


3. Pipelines
============

3.1 Top
-------

The request port register stands at the west end of the south strip. In the
cycle after acceptance the router checks the window and the mapped bit, selects
the slice and reads the directory. In the cycle after that it drives the
request, the region base and the write data into the slice's input register.
The router answers MISS, UNMAPPED and the reserved opcode itself through a
small response queue. Apart from drains, control gaps and reset, it stops
accepting requests only when that queue could not hold the responses of the
requests already accepted, or when the target slice refuses (``in_ready`` low).

The directory is read once for each request, so it is busy in each cycle at
full rate. A control access to the directory takes the next cycle without a
request. If it has waited 16 cycles it forces a one-cycle gap in request
acceptance.

The response arbiter stands at the west end of the strip and the command
arbiter at the east end. Each chooses one source a cycle from the sources'
registered request lines. Each slice also reports its ``pressure``, from 0 to
3, as its free staging slots fall below 48, 32 and 16, and each arbiter holds
the levels in registers of its own, so it compares those of the previous
cycle. Only the offers of the highest pressure compete, and among them the
source chosen least recently goes first. A source refused 32 times since its last grant counts as pressure 3, so
no source waits without bound. The response arbiter has a fifth source, the
router's own response queue, which always counts as pressure 3. At full load
both ports are busy in nearly every cycle, and a slice's share of them would
otherwise stay a quarter however many of its slots were taken. A slice refused in
one cycle stays a requester in the next while both its request lines are low,
because it then still drives the refused word (section 3.2). Each bus runs
along the strip as a chain of OR stages, one under each slice. Each stage
registers the choice of its slice, and that register drives the slice's
``rsp_grant`` or ``cmd_grant``, so the grant reaches a slice one cycle after
the choice and no arbiter logic shares a cycle with the slice's use of it. In
the cycle after the choice, the chosen slice's word is captured by the stage
under that slice, and in the next cycle the captured word crosses the strip
into the port register. An idle stage holds
zeros, because its register is cleared in the cycle after each word. Each
output port holds four words: the port register and a queue of three entries.
Every arriving word is written into the queue, and a word that goes on to the
port register in the same cycle leaves it at once, so the ready pin reaches only
the port register's load and the queue's indices. A grant is given only when the
words held and the two words on their way leave room for one more. That flag is
registered, so the arbiters see neither the ready pins nor the port's count.

Read returns are registered at the east end and broadcast along the strip on
their own bus. ``mret_tag[7:6]`` selects the slice and ``mret_tag[5:0]`` is the
staging slot. A read return never waits.

3.2 Slice
---------

A slice takes one request every two cycles and absorbs bursts in a queue. Its
stages are listed in the table below.

+----------+----------------------------------------------------------------------------+
| Stage    | Work                                                                       |
+==========+============================================================================+
| S0       | Input register. A free staging slot is taken and write data is written     |
|          | into it. The control fields enter an eight-entry request queue, which is   |
|          | bypassed when empty                                                        |
+----------+----------------------------------------------------------------------------+
| S1       | Queue head. Line and page hazard checks, pointer bank read (lookups in     |
|          | even cycles)                                                               |
+----------+----------------------------------------------------------------------------+
| S2       | Classification: read of a valid line, read of an invalid line, write in    |
|          | place or allocating operation                                              |
+----------+----------------------------------------------------------------------------+
| S3       | Read of a valid line or write in place: entry in the command queue         |
+----------+----------------------------------------------------------------------------+
| L0 to L5 | Allocating operations and init in the page loop (section 3.3)              |
+----------+----------------------------------------------------------------------------+
| A0, A1   | At the head of the command or response queue: staging read, aligner and    |
|          | output register                                                            |
+----------+----------------------------------------------------------------------------+

Read returns enter through their own input (``ret_valid``, ``ret_slot``,
``ret_data``) into a five-entry return buffer. Each entry is checked against
the slot table in the cycle after it arrives. The oldest checked entry that is
not yet in the response queue enters that queue whenever the queue has room,
and its data then go straight to the aligner without using the staging buffer.
Both places of the response queue can hold returns, so returns leave at one a
cycle while the output word is free. Otherwise a return waits in the buffer.
Five entries hold the returns of a run of reads while a run of writes behind it
needs the staging port in every cycle (section 5.3). A buffer with all five
entries taken writes one entry into the staging buffer at once, ahead of
request data, so a return is never lost. That entry is always the newest,
because the buffer fills only by an arrival, which is checked in the next cycle.
In effect four entries wait and the fifth takes the next return. An entry is
also written there early, in a cycle in
which no request writes the staging buffer, while the response queue is busy
and the port is contended, that is within 15 cycles of a refused response offer
of the slice. A slice alone at the response port thus keeps the staging buffer's
single port for request data and write commands. The slice refuses requests
when its request queue is full, when it has no free staging slot, or when its
return buffer could not take another return.

The output stage holds one word for ``dout``. A request line (``cmd_req`` or
``rsp_req``) raised in a cycle offers a word, and the slice loads that word into
its drive registers at the end of the cycle, so it drives ``dout`` and the
word's fields in the next cycle whether or not the word is taken. The grant for
the offer arrives in that next cycle, and the slice then retires the word. The
offers follow the rules below.

1. A refused word stays offered while the slice raises neither request line,
   because the drive registers still hold it.
2. A line is raised in the cycle after an offer of the same kind only while a
   second word of that kind waits behind the offered one. That offer carries
   the first word if it was refused and the second if it was taken.
3. Both lines are raised together when the command is a read, which needs no
   ``dout``, or the response has no data. ``dout`` then carries the response's
   data or the write command's, and the top clears ``dout`` on the response
   bus for a response without data (``rsp_has_data`` low).
4. When a write command and a response with data both wait, the write command
   goes first. The response is offered in the cycles that carry no write
   command. A read behind an offered write is held back for a cycle while a
   response can go, so that it leaves beside the next response, unless the
   slice's last command offer was refused.
5. A response takes its turn once seven write commands of its slice have been
   granted since it began to wait, or when the slice offered no write command
   in the previous cycle and holds no command in its command queue or output
   stage. No write command is offered after the seventh until the response is
   granted. The response is not offered beside the seventh, and takes its
   turn once the seventh is granted. A response without data may be offered
   beside the first six, outside its turn.
6. A response refused in its turn keeps the word until it is granted, so
   write commands formed later wait behind it. A response refused outside its
   turn does not keep it, so commands already formed are not held behind a
   busy response port. A response offered beside a write command is outside
   its turn, also while it is kept.

Write commands free the staging slots and command-queue entries that new
requests need, so serving them first keeps the slice accepting at full load.
The rules as seen at the ports are given in Spurge-CLS Interface, sections 8
and 9.

Responses enter the response queue from three sources: a staging register that
holds read data fetched from the staging buffer, the return buffer, and the
slot table's responses without data, in that order of precedence. The slot
table offers one response without data and one staged response. Responses
without data are chosen in turn by slot index. An offered slot stays offered
until it is taken, and the next search starts from the slot after it, so a
response without data waits for at most one response of every other slot.
Staged responses leave in the order in which their returns were written into
the staging buffer, from a 64-entry queue of slot numbers.

The output stage has two staging registers, shared by write commands and
staged responses. A write command is read into a register early, while the
command ahead of it still waits, so that write commands can leave back to
back, and a second register goes to a response only while no write command
waits for one. Once 24 or more staged responses wait, a response takes a free
register ahead of a second write command. Without that rule read data waited
behind write commands at full load until the slots ran out, and responses
then waited over 600 cycles.

The aligner is one 512-bit rotator by 0 to 7 granules with byte masking. A
write rotates its block up to its granule and forms the byte mask. A read
rotates the returned frame down and clears the bytes above its class.

Memory commands enter the command queue in the order in which they are formed
and leave in that order. A read entry holds its address and slot. A write entry
holds address, mask and slot, and its data is read from the staging buffer and
aligned as the entry leaves. The command queue holds 16 entries. The memory command tag is ``{slice[1:0],
slot[5:0]}``. A slot stays with its request until its write data has left or
its read response has been sent, so no two outstanding reads carry the same
tag. A read return whose slot has no outstanding read is dropped and counted.

3.3 Page loop
-------------

The page loop serves allocating operations and init. It starts only in even
cycles, and its stages are listed in the table below.

+--------+----------------------------------------------------------------------------+
| Stage  | Work                                                                       |
+========+============================================================================+
| L0     | Read of the leaf and upper bitmap rows. The pointer row is the one read in |
|        | S1, with every later L5 write to that row forwarded into it                |
+--------+----------------------------------------------------------------------------+
| L1     | Free of the old block and merge over up to three levels                    |
+--------+----------------------------------------------------------------------------+
| L2, L3 | Search from the new class upwards for the lowest free block of the         |
|        | smallest level                                                             |
+--------+----------------------------------------------------------------------------+
| L4     | Split and new pointer entry                                                |
+--------+----------------------------------------------------------------------------+
| L5     | Write-back of the pointer row and both bitmap rows, in an odd cycle        |
+--------+----------------------------------------------------------------------------+

The next loop on the same page may read its rows in the cycle after the L5
write, so one page takes a loop every 6 cycles, and a slice can start a loop
every 2 cycles on different pages. Lookups use even cycles and L5 writes odd
cycles, so each pointer bank sees at most one access a cycle.

An init waits until no loop is in flight in its slice, then holds loop starts
and lookups for 16 cycles while it writes both bitmap rows and its eight
pointer rows in odd cycles. No other loop starts in that slice until its last
row is written.


4. Ordering
===========

Requests can meet on one line, one page, one staging slot, a port or the
directory. The rules that keep them apart are these.

- Line hazard. A request waits at the queue head while an older request to
  the same line is in the page loop, until the older one reaches L5. Its S2
  then takes the older one's new entry from L4 by forwarding, and its command
  entry falls after the older one's. Operations on one line therefore take
  effect in acceptance order, and allocating writes to one line still run
  every 6 cycles.
- Page hazard. A loop on a page starts at least 6 cycles after the previous
  loop on that page started.
- Memory order. Within a slice, memory commands leave in the order in which
  they were formed. A freed block is reused only by a later command, so a read
  of the old block always precedes the write that reuses it. The memory
  controller must complete commands to one address in the order received.
- Across slices there is no order. A region therefore moves to a page in
  another slice only through a ``DIR_BASE`` or ``WINDOW_BASE`` write, which
  first stops request acceptance and waits until every memory command of every
  earlier request has been taken at ``mcmd_*`` (slices' ``busy`` low and the
  top's command path empty).
- Responses leave in any order, including a read and a later write of one
  line. The requester matches them by tag.

Two Murphi models check these rules before the RTL is relied on (``make
model``). One covers the messages between requester, store and memory, the
other the slice pipeline cycle by cycle with its pointer, bitmap and staging
tables. They check block ownership, data, order and freedom from deadlock.


5. Latency, throughput and resources
====================================

5.1 Read latency
----------------

The cycles of an uncontended read are counted in the table below. The limit
from acceptance to ``mcmd_valid`` is 10 cycles.

+-------+------------------------------------------------------------------------------+
| Cycle | Step                                                                         |
+=======+==============================================================================+
| 0     | Accepted at the request port                                                 |
+-------+------------------------------------------------------------------------------+
| 1     | Router: window, mapped bit, slice, directory read                            |
+-------+------------------------------------------------------------------------------+
| 2     | Directory data. Request and base reach the slice's input register            |
+-------+------------------------------------------------------------------------------+
| 3     | S0 with the queue bypassed and the S1 pointer read (one cycle later when     |
|       | this cycle is odd)                                                           |
+-------+------------------------------------------------------------------------------+
| 4     | S2 classification                                                            |
+-------+------------------------------------------------------------------------------+
| 5     | S3 command queue entry. A read needs no staging read                         |
+-------+------------------------------------------------------------------------------+
| 6     | ``cmd_req`` from the output register, chosen by the command arbiter. The     |
|       | slice loads the command into its drive registers                             |
+-------+------------------------------------------------------------------------------+
| 7     | The grant reaches the slice from the stage's register, and the stage         |
|       | captures the command under the slice                                         |
+-------+------------------------------------------------------------------------------+
| 8     | The captured word crosses the strip into the port register                   |
+-------+------------------------------------------------------------------------------+
| 9     | ``mcmd_valid``, or 10 when the lookup waited for an even cycle               |
+-------+------------------------------------------------------------------------------+

The worst case meets the limit with no cycle to spare, so any further stage
on the command path breaks it. The grant's register adds none, because the
slice drives every offered word in the cycle after the offer, the cycle in
which the grant arrives. An idle slice's clock stops with its phase
held, so reads that follow one another after idle gaps all take 10 cycles.

The page loop takes 6 cycles against the limit of 6.

5.2 Throughput
--------------

The store takes one request a cycle over the four slices and one every two
cycles in a slice. The testbench prints the figures in the table below.
``mcmd_ready`` and ``rsp_ready`` are held high in these runs, and the memory
returns each read 20 to 59 cycles after its command at full load and 15 to 34
cycles in the streams to one slice.

+---------------------------+------------------------------------------------+---------+
| Figure                    | Measured on                                    | Goal    |
+===========================+================================================+=========+
| ``sustained_rate_pct``    | Full load (section 10.1) with every page of    | >= 99.5 |
|                           | the window mapped and lines 0 to 31 in use,    |         |
|                           | accepted requests a cycle over 10,000 cycles   |         |
|                           | after the first 200, in percent, worst of four |         |
|                           | seeds                                          |         |
+---------------------------+------------------------------------------------+---------+
| ``alloc_rate_pct``        | Allocating writes to different pages, round    | >= 99.5 |
|                           | robin over the slices                          |         |
+---------------------------+------------------------------------------------+---------+
| ``read_command_cycles``   | Uncontended reads, acceptance to               | <= 10   |
|                           | ``mcmd_valid``, worst case                     |         |
+---------------------------+------------------------------------------------+---------+
| ``page_loop_cycles``      | Allocating writes to one page and to one line, | <= 6    |
|                           | acceptance interval                            |         |
+---------------------------+------------------------------------------------+---------+
| ``slice_interval_cycles`` | Streams to one slice of allocating writes, of  | <= 2.01 |
|                           | reads, and of reads and writes that change the |         |
|                           | line's class, alternating, in random order and |         |
|                           | in runs of 16, 32 and 64 of each, worst mean   |         |
|                           | acceptance interval                            |         |
+---------------------------+------------------------------------------------+---------+
| ``response_wait_cycles``  | Full load in the four windows above, each      | <= 600  |
|                           | started from an idle store, and reads alone at |         |
|                           | one a cycle, longest time from acceptance to   |         |
|                           | response                                       |         |
+---------------------------+------------------------------------------------+---------+
| ``long_load_wait_cycles`` | Full load as above held without a break for    | <= 600  |
|                           | 40,200 cycles (``test=long_load``), longest    |         |
|                           | time from acceptance to response               |         |
+---------------------------+------------------------------------------------+---------+

The design meets every goal at seeds 1 to 8 of the bench except
``long_load_wait_cycles``, which reaches 651 to 739 cycles there.

5.3 Macro use
-------------

With every request allocating, one every two cycles in a slice and all of them
in one pointer bank, the macros are used as the table below shows.

+-----------------------+--------------------------------------------------+--------+
| Macro                 | Accesses for each request                        | Use    |
+=======================+==================================================+========+
| Pointer bank          | Lookup read in an even cycle, L5 write in an odd | 1.0    |
|                       | cycle                                            |        |
+-----------------------+--------------------------------------------------+--------+
| Leaf and upper bitmap | L0 read in an even cycle, L5 write in an odd     | 1.0    |
|                       | cycle                                            |        |
+-----------------------+--------------------------------------------------+--------+
| Staging buffer        | One write and one read, none for a read whose    | <= 1.0 |
|                       | return bypasses it                               |        |
+-----------------------+--------------------------------------------------+--------+
| Directory             | One read for each request at the top             | 1.0    |
+-----------------------+--------------------------------------------------+--------+


6. Ports
========

The top ports are grouped by interface in the table below. Signal tables and
handshakes are in Spurge-CLS Interface. Port budgets count from the mean clock
arrival at the interface's port registers, and each port has a register next to
its pin.

+------------------+-----------+------+-------------------------+--------------------------------+
| Interface        | Prefix    | Pins | Edge                    | Budget (outside the store)     |
+==================+===========+======+=========================+================================+
| Request in       | ``req_``  | 562  | South, west half        | 530 ps input, ``req_ready``    |
|                  |           |      |                         | 470 ps output                  |
+------------------+-----------+------+-------------------------+--------------------------------+
| Response out     | ``rsp_``  | 526  | South, west half        | 470 ps output, ``rsp_ready``   |
|                  |           |      |                         | 530 ps input                   |
+------------------+-----------+------+-------------------------+--------------------------------+
| Memory command   | ``mcmd_`` | 627  | South, east half        | 590 ps output, ``mcmd_ready``  |
|                  |           |      |                         | 530 ps input                   |
+------------------+-----------+------+-------------------------+--------------------------------+
| Read return      | ``mret_`` | 521  | South, east half        | 530 ps input                   |
+------------------+-----------+------+-------------------------+--------------------------------+
| Control          | ``ctl_``  | 79   | West                    | 4 ns each way against          |
|                  |           |      |                         | ``ctl_clk``                    |
+------------------+-----------+------+-------------------------+--------------------------------+
| Clocks and       |           | 4    | ``clk`` north-west      |                                |
| resets           |           |      | corner, others west     |                                |
+------------------+-----------+------+-------------------------+--------------------------------+
| Scan             | ``scan_`` | 154  | West                    |                                |
+------------------+-----------+------+-------------------------+--------------------------------+

Ports are timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. The
slice's ports are listed in Spurge-CLS Interface, section 9.


7. Clocks, resets and modes
===========================

7.1 Clocks and modes
--------------------

The clocks and modes are listed in the table below. The two clocks are
asynchronous to each other.

+-------+------------------+-------------+---------------------------------------+
| Mode  | ``clk``          | ``ctl_clk`` | ``scan_en``, ``scan_mode``            |
+=======+==================+=============+=======================================+
| func  | 850 MHz (1.176   | 100 MHz     | Held low by the chip                  |
|       | ns)              |             |                                       |
+-------+------------------+-------------+---------------------------------------+
| shift | 100 MHz          | 100 MHz     | Held high, by case analysis in timing |
+-------+------------------+-------------+---------------------------------------+

Timing is met in both modes with the targets in the table below.

+-----------------------+----------------------------------------------+
| Target                | Value                                        |
+=======================+==============================================+
| Setup                 | SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty |
+-----------------------+----------------------------------------------+
| Hold                  | SS and FF, 5% OCV, 8 ps uncertainty          |
+-----------------------+----------------------------------------------+
| Clock insertion delay | <= 595 ps, across both levels                |
+-----------------------+----------------------------------------------+
| Clock skew            | <= 100 ps, across both levels                |
+-----------------------+----------------------------------------------+
| SLVT cells            | <= 32% of cells                              |
+-----------------------+----------------------------------------------+

The control port crosses into ``clk`` with a four-phase handshake. ``ctl_req``
passes through a two-flop synchronizer (``cls_sync``), the address and data are
held stable by the requester until the acknowledge and are sampled as
qualified, and the completion returns to ``ctl_clk`` through two flops. The
crossings are timed with a bounded delay of one ``clk`` period.

7.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer (``cls_reset_sync``) in its own domain. The top sends each slice a
registered copy of the synchronized core reset, so the slice's ``rst_n`` is
synchronous to ``clk``. Each copy (``cls_reset_copy``, one for the strip, one
for each slice, one beside the pins of each wide port and one in each of the
eight bus stages, sixteen in all) is cleared
asynchronously by the ``rst_n`` pin and released one edge after the
synchronizer, so every stage of the distribution holds reset from the first
edge, whatever state the flops power up in. The copies beside the pins gate
``req_ready``, ``rsp_valid`` and ``mcmd_valid``, which therefore fall as soon
as ``rst_n`` falls. ``scan_mode`` holds the
copies' clear inactive in test. The path from the pin to each clear is bounded
like the synchronizers' (section 7.1), because an assertion that reached one
slice much later than another would let that slice run on for some cycles. All
other flops are reset synchronously, because ASAP7 scan flops have no
asynchronous reset. Every clock gate is forced open while
its domain's reset is asserted, so that the synchronous reset reaches flops
behind gates. The resets are described in the table below.

+---------------+-------------+------------------+-----------------------------------------------+
| Reset         | Domain      | Shortest         | Effect of this reset alone                    |
+===============+=============+==================+===============================================+
| ``rst_n``     | ``clk``     | 32 ``clk``       | Clears every pipeline, queue, slot, mapped    |
|               |             | cycles           | bit, ``WINDOW_BASE``, ``DIR_INDEX``,          |
|               |             |                  | ``DIR_STATE`` and ``DROPPED``. SRAM contents  |
|               |             |                  | become undefined, so every page must be       |
|               |             |                  | initialized again. Requests in flight are     |
|               |             |                  | lost without a response. ``CORE_RESET_SEEN``  |
|               |             |                  | is set                                        |
+---------------+-------------+------------------+-----------------------------------------------+
| ``ctl_rst_n`` | ``ctl_clk`` | 4 ``ctl_clk``    | Drops an open control access, which may or    |
|               |             | cycles           | may not have taken effect. Traffic is not     |
|               |             |                  | affected. ``CORE_RESET_SEEN`` takes its reset |
|               |             |                  | value of 1                                    |
+---------------+-------------+------------------+-----------------------------------------------+

No port accepts a transfer while the logic behind it is in reset. The effect of
each reset at the ports is given in Spurge-CLS Interface, section 7. The memory
controller is reset with ``rst_n``, so no read return crosses a core reset.

7.3 Clock gating
----------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``cls_clock_gate``, whose test enable is ``scan_en``. The gates are listed in
the table below. A clock path passes at most two gates. Before the clock tree
is built, the flow copies each gate by location until no copy drives more
than 24 clock pins, and sizes each copy for its share (``ICGx2`` to
``ICGx4``). Every copy has the enable and test enable of its gate, and drives
its registers without a tree. The slice's 96 gates become 470 copies, and the
top's 20 strip gates 354.

+------------------------------+----------------------------------------------------------+
| Gate                         | Enable                                                   |
+==============================+==========================================================+
| Slice clock (top, one for    | Slice ``active``, a request or return about to be        |
| each slice)                  | delivered to it, or core reset                           |
+------------------------------+----------------------------------------------------------+
| Top register groups          | Group in use, or the reset of its domain                 |
+------------------------------+----------------------------------------------------------+
| Slice register groups        | Group in use, or reset                                   |
+------------------------------+----------------------------------------------------------+

At least 90% of the flops of each level are behind a gate of that level.

A gate whose registers load on a ready pin opens on register state alone. The
output port register's gate opens while a word waits (a queue entry valid or a
word arriving), each queue entry's gate exactly on its write, the register
file's gates while an initialization is awaited, the router's skid gate while
the port entry holds a request and the skid entry is empty, its issue gates
while a request or an init waits, and its base gate in the cycle after a
directory read or while an init is awaited. The ready pins (``mcmd_ready``, ``rsp_ready``), the slices'
``init_done`` and their ``in_ready`` then reach only load multiplexers in front
of the registers, whose path is timed against the registers' own clock rather
than the earlier clock of the gate. The same holds for the grants inside a
slice. The output stage's drive gates open on its own request registers, its
control gate while a request is up or a word was offered in the previous
cycle, its staging-word gates while the register is free or its word was
offered, and its response-queue gate while a source of responses holds one.
``rsp_grant`` and ``cmd_grant`` then reach only load multiplexers, the queue
pointers and the offer logic. Each register loads exactly as it did with
the gate alone, except the router's skid entry. It loads at every opening of
its gate, and a word that it did not have to keep is never used, because
``skid_live`` stays low. An assertion beside each gate checks that every load
falls inside its opening, except at the router's data gate, whose load
(``issue_request``) lies inside its opening (``head_live``) by construction. The slices' ``init_done`` and ``init_page`` are registered
in the register file before use, so the mapped bit is set, and the
``PAGE_INIT`` write finishes, one cycle after the pulse.

7.4 Scan
--------

Scan is full, with all flops replaced by scan flops. Chains are stitched by
location, separately for each clock, and hold at most 500 flops. Scan shifts at
100 MHz. ``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` forces
the clock gates open and blocks SRAM access inside the wrappers. The chains are
allotted as the table below shows.

+--------------------+---------+------------------------+-----------------------+
| Level              | Chains  | Top scan bits          | Capacity at 500 flops |
+====================+=========+========================+=======================+
| ``u_slice0`` to    | 20 each | ``[20k+19:20k]`` for   | 10,000 flops a slice  |
| ``u_slice3``       |         | slice k                |                       |
+--------------------+---------+------------------------+-----------------------+
| Top                | 28      | ``[107:80]``           | 14,000 flops          |
+--------------------+---------+------------------------+-----------------------+

As stitched, each slice has 8,109 scan flops in 17 chains of 477. At its last
build the top had 12,178 scan flops in 28 chains: 27 of 448 on ``clk`` and one
of 82 on ``ctl_clk``. The capture registers of the bus stages
and the third queue entries (about 5,800 flops) doubled the top's chains. The
four flops of the reset synchronizers and the sixteen reset copies keep their
asynchronous reset and stand outside the chains.


8. Floorplan
============

8.1 Slice
---------

The slice's area follows from its macros and cells at 52% utilization counting
its macros. The mean cell area assumes about one scan flop
(``SDFHx1_ASAP7_75t_R``, 0.365 um2) in every five cells and 0.09 um2 for the
others, which is 0.145 um2. ::

    pointer banks     2 x 16.72 x 84.00 um               =  2,809 um2
    bitmap, staging   4 x 33.25 x 46.80 um               =  6,224 um2
    cells             28,000 x 0.145 um2                 =  4,060 um2
    slice area        (2,809 + 6,224 + 4,060) / 0.52     = 25,180 um2
    slice outline     160 x 157 um                       = 25,120 um2

As built, the slice has 42,805 cells from synthesis and 38,413 logic cells
after the flow, against the estimate of 28,000, and the top's own logic has
20,521 against 15,000. The locked ceilings are 56,000 and 30,000. The number
of frames a region holds (``FRAMES``) moves the slice's count by only 1.4%
between 24 and 32, because the bitmaps fill an SRAM row of 256 bits either way.
The slice's outline is therefore sized from its synthesized cells at 52%
(174.15 x 170.91 um, 29,764 um2, within the locked 30,000 um2). Where 52%
would give more than 30,000 um2, the core keeps its width and loses whole rows
until the die fits, and utilization rises a little above 52%. Its cell area
then grows by 752 um2 through the clock-gate copies, hold and clock buffers, to
54.7%. The growth by kind and stage is given in the run record Closure by Violation
Class, Round 1, section 11.

The staging pair sits nearest the south edge with its pins facing the aligner
between the two macros. The bitmap pair and the pointer banks sit along the
north and side edges with their pins facing the logic. Fakeram pins are on M4
on one edge, and the macros block M1 to M4.

Every signal pin of the slice is on its south edge, on M3 and M5, grouped by
interface, with the clock pin at the middle of the edge. Supply pins are on M6.
The pin pitch follows from the pin count. ::

    signal pins                 1,776
    usable edge                 160 - 2 x 5 um corners       =   150 um
    mean spacing                150 um / 1,776               =    84 nm
    M3 every third track        3 x 36 nm = 108 nm           = 1,388 places
    M5 every fourth track       4 x 48 nm = 192 nm           =   781 places
    use                         1,776 / 2,169                =    82%

8.2 Top
-------

The outline is a 2.5:1 rectangle. The four slices stand in a row along the
north edge, ``u_slice0`` at the west end, and the south strip runs under them
along the whole width. ::

    width     4 x 160 + 3 x 10 (channels) + 2 x 15 (margins)   = 700 um
    height    157 (slices) + 120 (strip) + 3 (north margin)    = 280 um
    aspect    700 / 280                                         = 2.5

The channels between slices carry no signals, because all slice pins are on the
south edge, and their 10 um stays within the 12 um limit. The west margin
carries the clock trunk.

The strip holds, from west to east, the control port, the request and response
port registers, the router, the directory macro, the read-return and command
port registers and the command arbiter. Its height is set by the buses that run
along it, not by its cells, which with the directory take about 2,600 um2 of
its 84,000 um2. The buses run on the horizontal layers M4 (48 nm pitch) and M6
(64 nm pitch). ::

    wires at any cut       566 request + 519 return
                           + 527 response + 626 command    = 2,238
    tracks in 120 um       120 / 0.048 + 120 / 0.064       = 4,375
    use                    2,238 / 4,375                   =   51%
    tracks beside the      (120 - 42) / 0.048
    directory (42 um)      + 120 / 0.064                   = 3,500
    use there              2,238 / 3,500                   =   64%

The port registers of each interface are placed together next to their pins and
clocked from one branch, because the port budgets count from their mean clock
arrival. The 2,236 pins of the four wide interfaces take the 700 um of the
south edge at about one pin every 0.3 um.

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

8.3 Clock distribution
----------------------

``clk`` enters at the north-west corner, where the chip's spine taps it. A
trunk runs down the west margin on M7 to the top of the strip and east along it
on M6, with one tap for each slice's clock pin at the middle of its south edge
and taps down to the strip's register groups. ::

    corner to top of strip         280 - 120                   = 160 um
    along the strip to u_slice3    15 + 3 x 170 + 80 - 7       = 598 um
    along the strip to east end    700 - 7 - 3                 = 690 um
    down to the south-east ports                               = 120 um
    longest trunk                  160 + 690 + 120             = 970 um

The insertion delay is estimated from the SS RVT library tables and the
platform's layer RC, with ``BUFx12f_ASAP7_75t_R`` repeaters every 250 um on
triple-width wire. That gives 0.40 ps/um on M7 and 0.43 ps/um on M6. A gate
(``ICGx1_ASAP7_75t_R``) driving a 3 fF load adds about 48 ps, and the buffer
after it about 35 ps. The far corner of ``u_slice3`` is the longest clock path,
because it passes both levels of gates. ::

    trunk on M7                    160 um x 0.40 ps/um         =  64 ps
    trunk on M6 to u_slice3 tap    598 um x 0.43 ps/um         = 257 ps
    top gate and buffer                                        =  83 ps
    slice pin to farthest flop     180 um x 0.50 ps/um         =  90 ps
    slice gate and leaf buffer                                 =  83 ps
    u_slice3, farthest flop                                    = 577 ps
    south-east port registers      409 + 83 + 35               = 527 ps
    limit                                                      = 595 ps

The margin is about 18 ps, so the insertion delay from a slice's clock pin to
any of its flops must stay within 175 ps at SS, and the top's delay to a slice
clock pin within 405 ps. Default-width trunk wire (about 0.53 ps/um) would put
the far corner near 670 ps. Near branches are padded so that all flops of
``clk`` see the clock within the 100 ps skew limit, that is no earlier than
about 480 ps. The top balances its taps against the slices' own insertion
delay, which the slice's timing view carries.

The trunk as built differs from this budget in three ways, and the
measured terms exceed it. Its repeaters stand at most 150 um apart on wires
of twice the default width and spacing on M4 to M7, under a non-default
rule of the tree stage. Each slice's gate is an ``ICGx8DC_ASAP7_75t_R``
that drives the slice's clock pin with no buffer after it. The strip's
registers hang on one tap at the middle of the trunk, below which the tree
builder builds the leaf trees. The measured terms at SS are given in the
table below, from the slice's routed view (slice-E13) and the top's tree
stage on the placement estimate (run top-CT1), which does not see the wide
wire.

+--------------------------------------------+------------------+-------------+
| Term                                       | Measured         | Budget      |
+============================================+==================+=============+
| Slice clock pin to its flops               | 257.8 ps         | 175 ps      |
+--------------------------------------------+------------------+-------------+
| Clock port to a slice's clock pin          | 580 to 584 ps    | 405 ps      |
+--------------------------------------------+------------------+-------------+
| Clock port to the strip tap                | 447.9 ps         |             |
+--------------------------------------------+------------------+-------------+
| Strip tap to the strip's registers         | 380 to 535 ps    |             |
+--------------------------------------------+------------------+-------------+


9. Power delivery
=================

The top's grid is a mesh on M8 and M9 over the whole outline. It is joined to
the slices' M6 supply pins and to the strip's own M5 and M6 straps by via
stacks. Inside a slice, M1 and M2 rails feed M5 and M6 straps, which also run
over the macros.

Bumps are on a 50 um pitch across the outline, with VDD and VSS alternating in
a checkerboard. ::

    columns     700 / 50            = 14     at x = 25 + 50 i um
    rows        floor(280 / 50)     =  5     at y = 40 + 50 j um
    bumps       14 x 5              = 70     VDD where i + j is even, else VSS

The static IR drop is analysed with each rail fed at its own bumps' coordinates
and with currents from the full-load run's measured activity, following the
static rail analysis of *Tutorial IR Drops* (section 3, Static Rail Analysis):
average power per instance from the measured activity, then the voltage at
every node of each rail's grid from its sources. The limit of 3%
applies at 1.25 times full-load power. Because the drop scales with current, it
is judged at full load, and it is divided between the two levels, whose drops
add. The top takes the larger part because its mesh carries the whole outline's
current from the bumps. ::

    limit at 1.25 x full load                 3.0 %
    same grid at full load     3.0 / 1.25   = 2.4 %
    inside a slice, M6 pins to cells          0.5 %
    top, bumps to slice pins and strip cells  1.9 %

Each rail (VDD and VSS) is judged against its own limit.


10. Power
=========

10.1 Load definitions
---------------------

Power is reported for the three loads of the table below. Each comes from its
own testbench run, whose activity drives the analysis.

+---------+-------------------+----------------------------------------------------------+
| Load    | Run               | Traffic                                                  |
+=========+===================+==========================================================+
| Full    | ``test=workload`` | One request a cycle, half allocating writes (class       |
|         |                   | changes) and half reads, on random mapped pages in all   |
|         |                   | four slices                                              |
+---------+-------------------+----------------------------------------------------------+
| Quarter | ``test=quarter``  | The same mix at one request every four cycles            |
+---------+-------------------+----------------------------------------------------------+
| Idle    | ``test=idle``     | Clocks running, no traffic after setup                   |
+---------+-------------------+----------------------------------------------------------+

Idle standard-cell power must stay within 15% of full load, and quarter-load
standard-cell power within 40%.

10.2 SRAM power
---------------

Every SRAM is enabled only in a cycle with a write, or with a read whose data
is used. An assertion beside each macro checks this in the RTL.

SRAM power is taken from an estimate of each macro at one access a cycle (3.0
mW for a fakeram_256x128, 3.5 mW for a fakeram7_64x256 and 2.0 mW for the
directory) and 0.1 mW when disabled. At access rate r a macro draws r x P + (1
- r) x 0.1 mW. The analysis uses the rates that the full-load run measures. The
rates that the traffic mix implies are shown in the table below, with the
staging range running from every return bypassing the buffer to none doing so.
These figures are estimates from a typical-only SRAM model.

+-----------------------+-------+-------------+---------------+---------------+--------------+
| Macro                 | Count | Rate, full  | Full, mW      | Rate, quarter | Quarter, mW  |
+=======================+=======+=============+===============+===============+==============+
| Pointer bank          | 8     | 0.19        | 5.15          | 0.05          | 1.89         |
+-----------------------+-------+-------------+---------------+---------------+--------------+
| Leaf and upper bitmap | 8     | 0.25        | 7.60          | 0.06          | 2.50         |
+-----------------------+-------+-------------+---------------+---------------+--------------+
| Staging buffer        | 8     | 0.25 to 0.5 | 7.60 to 14.40 | 0.06 to 0.13  | 2.50 to 4.20 |
+-----------------------+-------+-------------+---------------+---------------+--------------+
| Directory             | 1     | 1.0         | 2.00          | 0.25          | 0.58         |
+-----------------------+-------+-------------+---------------+---------------+--------------+
| Total                 | 25    |             | 22.4 to 29.2  |               | 7.5 to 9.2   |
+-----------------------+-------+-------------+---------------+---------------+--------------+

When idle, the 25 macros draw 2.5 mW.

10.3 Measured power
-------------------

The measured power of both levels is given in the table below, in mW at the
typical corner, from ``make power-reports`` on the final netlists and
parasitics of runs slice-S5 and top-S3 (commit ``5004398``). The slice row is
the slice that draws most at full load (``u_slice3``), analysed in place. The
SRAM figures are the estimates of section 10.2 at the access rates that each
run measures. The share is standard-cell power as a part of full load, against
the limits of 15% (idle) and 40% (quarter load).

==========  =======  ==========  =========  ======  ======  ======  =======  =====
Level       Load     Clock tree  Registers  Logic   Cells   SRAMs   Total    Share
==========  =======  ==========  =========  ======  ======  ======  =======  =====
spurge_cls  full     21.366      17.271     48.805  87.442  25.027  112.469
spurge_cls  quarter  13.380      4.701      12.464  30.545  7.609   38.154   34.9%
spurge_cls  idle     4.831       0.410      0.057   5.299   2.500   7.799    6.1%
cls_slice   full     3.383       1.926      4.589   9.898   6.058   15.956
cls_slice   quarter  1.985       0.505      1.223   3.712   1.688   5.400    37.5%
cls_slice   idle     0.001       0.002      0.008   0.011   0.600   0.611    0.1%
==========  =======  ==========  =========  ======  ======  ======  =======  =====


11. Control registers
=====================

The control port reaches the registers in the table below. ``ctl_addr`` counts
32-bit words. Fields, reset values and side effects are defined in Spurge-CLS
Interface, section 6.

+----------------+-----------------+--------+--------------------------------------------+
| Address        | Name            | Access | Use                                        |
+================+=================+========+============================================+
| 0x000          | ``ID``          | RO     | Identifies the store                       |
+----------------+-----------------+--------+--------------------------------------------+
| 0x001          | ``STATUS``      | RW1C   | ``CORE_RESET_SEEN``                        |
+----------------+-----------------+--------+--------------------------------------------+
| 0x002          | ``WINDOW_BASE`` | RW     | Window position                            |
+----------------+-----------------+--------+--------------------------------------------+
| 0x003          | ``PAGE_INIT``   | WO     | Initializes a page and sets its mapped bit |
+----------------+-----------------+--------+--------------------------------------------+
| 0x004          | ``DIR_INDEX``   | RW     | Directory entry for ``DIR_BASE``           |
+----------------+-----------------+--------+--------------------------------------------+
| 0x005          | ``DIR_STATE``   | RW     | State bits of the directory entry          |
+----------------+-----------------+--------+--------------------------------------------+
| 0x006          | ``DIR_BASE``    | RW     | Region base of the directory entry         |
+----------------+-----------------+--------+--------------------------------------------+
| 0x007          | ``DROPPED``     | RW     | Dropped-return counts of the four slices   |
+----------------+-----------------+--------+--------------------------------------------+
| 0x010 to 0x017 | ``MAPPED``      | RO     | Mapped bits of the 256 pages               |
+----------------+-----------------+--------+--------------------------------------------+
