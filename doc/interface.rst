=====================
Spurge-CLS Interface
=====================

Spurge-CLS is seen at four wide interfaces on ``clk`` (request in, response
out, memory command and read return), a control port on ``ctl_clk``, and its
clock, reset and scan ports. Compressed lines arrive at the request port with a
tag, and every accepted request leaves exactly one response with the same tag.
Memory commands and read returns carry a tag of the store's own. The internal
structure and the allocation rule are in Spurge-CLS Specification.


1. Conventions
==============

Every port except the control port is synchronous to the rising edge of
``clk``. A valid/ready transfer happens at a rising edge at which valid and
ready are both high. A source holds valid and its payload stable from the cycle
it raises valid until the transfer. The store's ``req_ready`` comes from a flop
and does not depend on ``req_valid``. ``rsp_ready`` and ``mcmd_ready`` may
change in any cycle.

Byte i of a 512-bit data word is bits ``[8i+7:8i]``, and bit i of a byte mask
covers byte i. A block of class c is size = ``8 << c`` bytes long and starts at
granule g of its frame, that is at byte 8g.


2. Request port
===============

The request port carries one request a cycle into the store. Its signals are
listed in the table below.

+----------------+-----+------+----------------------------------------------------------------+
| Signal         | Dir | Bits | Description                                                    |
+================+=====+======+================================================================+
| ``req_valid``  | in  | 1    | Request present                                                |
+----------------+-----+------+----------------------------------------------------------------+
| ``req_ready``  | out | 1    | The store can take a request                                   |
+----------------+-----+------+----------------------------------------------------------------+
| ``req_addr``   | in  | 36   | Line address, decoded as in Spurge-CLS Specification, section  |
|                |     |      | 1.1                                                            |
+----------------+-----+------+----------------------------------------------------------------+
| ``req_opcode`` | in  | 2    | 0 read, 1 write, 2 free, 3 reserved                            |
+----------------+-----+------+----------------------------------------------------------------+
| ``req_class``  | in  | 2    | New class of a write (0: 8 B, 1: 16 B, 2: 32 B, 3: 64 B).      |
|                |     |      | Ignored for other opcodes                                      |
+----------------+-----+------+----------------------------------------------------------------+
| ``req_data``   | in  | 512  | Write data. The block is in the low ``8 << req_class`` bytes,  |
|                |     |      | and the bytes above it are ignored. Ignored for other opcodes  |
+----------------+-----+------+----------------------------------------------------------------+
| ``req_tag``    | in  | 8    | Returned in ``rsp_tag``. The store never interprets it         |
+----------------+-----+------+----------------------------------------------------------------+

The requester must keep the tags of its outstanding requests distinct.
``req_ready`` can be low for a cycle or more at any time, for example while a
slice is full, during a drain or while a control access takes a directory
cycle.


3. Response port
================

The response port returns one response for every accepted request. Its signals
are listed in the table below.

+----------------+-----+------+-------------------------------------+
| Signal         | Dir | Bits | Description                         |
+================+=====+======+=====================================+
| ``rsp_valid``  | out | 1    | Response present                    |
+----------------+-----+------+-------------------------------------+
| ``rsp_ready``  | in  | 1    | The requester can take a response   |
+----------------+-----+------+-------------------------------------+
| ``rsp_status`` | out | 2    | 0 OK, 1 MISS, 2 UNMAPPED, 3 NOSPACE |
+----------------+-----+------+-------------------------------------+
| ``rsp_class``  | out | 2    | Class of the returned block         |
+----------------+-----+------+-------------------------------------+
| ``rsp_data``   | out | 512  | Returned block in the low bytes     |
+----------------+-----+------+-------------------------------------+
| ``rsp_tag``    | out | 8    | Tag of the request                  |
+----------------+-----+------+-------------------------------------+

The response to each kind of request is given in the table below. A page is in
the window when its page bits ``[29:8]`` equal ``WINDOW_BASE``, and mapped when
its mapped bit is set.

+---------------------------+----------+--------+--------------------+---------------------------+
| Request                   | Status   | Class  | Data               | Sent                      |
+===========================+==========+========+====================+===========================+
| Opcode 3, any address     | OK       | 0      | Zero               | By the router             |
+---------------------------+----------+--------+--------------------+---------------------------+
| Page outside the window   | MISS     | 0      | Zero               | By the router             |
+---------------------------+----------+--------+--------------------+---------------------------+
| Unmapped page in the      | UNMAPPED | 0      | Zero               | By the router             |
| window                    |          |        |                    |                           |
+---------------------------+----------+--------+--------------------+---------------------------+
| Read, valid line          | OK       | Line's | Block moved down   | When the frame has        |
|                           |          | class  | to byte 0, zeros   | returned                  |
|                           |          |        | above it           |                           |
+---------------------------+----------+--------+--------------------+---------------------------+
| Read, invalid line        | OK       | 0      | Zero               | When the slice has        |
|                           |          |        |                    | finished                  |
+---------------------------+----------+--------+--------------------+---------------------------+
| Write, block found or     | OK       | 0      | Zero               | Once its memory command   |
| written in place          |          |        |                    | is granted to the port    |
+---------------------------+----------+--------+--------------------+---------------------------+
| Write, no free block      | NOSPACE  | 0      | Zero               | When the slice has        |
|                           |          |        |                    | finished                  |
+---------------------------+----------+--------+--------------------+---------------------------+
| Free                      | OK       | 0      | Zero               | When the slice has        |
|                           |          |        |                    | finished                  |
+---------------------------+----------+--------+--------------------+---------------------------+

A read of a valid line returns bytes ``[8g, 8g + size)`` of the frame in bytes
``[0, size)``. Block addresses after allocating writes follow the allocation
rule of Spurge-CLS Specification, section 2.2.

Responses leave in any order, including a read and a later write of one line. A
write response does not mean that the write has reached memory.


4. Memory command port
======================

The memory command port sends one read or write of a 64-byte frame a cycle to
the memory controller. Its signals are listed in the table below.

+----------------+-----+------+----------------------------------------------------------------+
| Signal         | Dir | Bits | Description                                                    |
+================+=====+======+================================================================+
| ``mcmd_valid`` | out | 1    | Command present                                                |
+----------------+-----+------+----------------------------------------------------------------+
| ``mcmd_ready`` | in  | 1    | The memory controller can take a command                       |
+----------------+-----+------+----------------------------------------------------------------+
| ``mcmd_write`` | out | 1    | 1 write, 0 read                                                |
+----------------+-----+------+----------------------------------------------------------------+
| ``mcmd_addr``  | out | 40   | Frame address ``{base[28:0], frame[4:0], 6'b0}``               |
+----------------+-----+------+----------------------------------------------------------------+
| ``mcmd_mask``  | out | 64   | Write: bits ``[8g + size - 1 : 8g]`` set, all others clear.    |
|                |     |      | Read: don't care                                               |
+----------------+-----+------+----------------------------------------------------------------+
| ``mcmd_data``  | out | 512  | Write: the block moved up to byte 8g, under the mask. Bytes    |
|                |     |      | outside the mask and read data are don't care                  |
+----------------+-----+------+----------------------------------------------------------------+
| ``mcmd_tag``   | out | 8    | ``{slice[1:0], slot[5:0]}``                                    |
+----------------+-----+------+----------------------------------------------------------------+

A read of a valid line produces one read command, and a write produces one
write command of its block, in place or newly allocated. A free, a read of an
invalid line, a NOSPACE write and every request answered by the router produce
none. No two outstanding reads carry the same tag.

The memory controller must complete commands to one address in the order in
which it took them.


5. Read return port
===================

The read return port brings back the frame of every read command. It has no
ready, and the store takes a return in any cycle. Its signals are listed in the
table below.

+----------------+-----+------+-------------------------+
| Signal         | Dir | Bits | Description             |
+================+=====+======+=========================+
| ``mret_valid`` | in  | 1    | Return present          |
+----------------+-----+------+-------------------------+
| ``mret_data``  | in  | 512  | The whole frame         |
+----------------+-----+------+-------------------------+
| ``mret_tag``   | in  | 8    | Tag of the read command |
+----------------+-----+------+-------------------------+

The memory controller returns every read exactly once, after taking its
command, with ``mret_tag`` equal to ``mcmd_tag``. Returns may come in any order
among reads, and writes return nothing. A return whose tag has no outstanding
read is dropped and counted in ``DROPPED`` for slice ``mret_tag[7:6]``.


6. Control port and registers
=============================

6.1 Handshake
-------------

The control port is a four-phase request/acknowledge port on ``ctl_clk``. Its
signals are listed in the table below.

+---------------+-----+------+---------------------------------------------------------+
| Signal        | Dir | Bits | Description                                             |
+===============+=====+======+=========================================================+
| ``ctl_req``   | in  | 1    | Access requested                                        |
+---------------+-----+------+---------------------------------------------------------+
| ``ctl_ack``   | out | 1    | Access done                                             |
+---------------+-----+------+---------------------------------------------------------+
| ``ctl_write`` | in  | 1    | 1 write, 0 read                                         |
+---------------+-----+------+---------------------------------------------------------+
| ``ctl_addr``  | in  | 12   | Register address in 32-bit words                        |
+---------------+-----+------+---------------------------------------------------------+
| ``ctl_wdata`` | in  | 32   | Write data                                              |
+---------------+-----+------+---------------------------------------------------------+
| ``ctl_rdata`` | out | 32   | Read data, valid while ``ctl_ack`` is high after a read |
+---------------+-----+------+---------------------------------------------------------+

An access runs in four steps.

1. With ``ctl_ack`` low, the requester raises ``ctl_req`` with ``ctl_write``,
   ``ctl_addr`` and ``ctl_wdata`` stable.
2. The store performs the access and raises ``ctl_ack``.
3. The requester drops ``ctl_req``. The other inputs may change from then on.
4. The store drops ``ctl_ack``, after which the next access may start.

An access has no fixed duration. The synchronizers take a few cycles of each
clock, and a drain or a page init can take much longer.

6.2 Registers
-------------

The registers are listed in the table below. Bits outside the listed fields
read 0 and are ignored on write. Writes to read-only registers are ignored, and
every access is acknowledged.

+----------+-----------------+--------+-----------+----------------------------------------------+
| Address  | Name            | Access | Reset     | Contents                                     |
+==========+=================+========+===========+==============================================+
| 0x000    | ``ID``          | RO     |           | 0x5C150100                                   |
+----------+-----------------+--------+-----------+----------------------------------------------+
| 0x001    | ``STATUS``      | RW1C   | 0x1       | Bit 0 ``CORE_RESET_SEEN``. Set by every core |
|          |                 |        |           | reset and by the control reset. Writing 1    |
|          |                 |        |           | clears it                                    |
+----------+-----------------+--------+-----------+----------------------------------------------+
| 0x002    | ``WINDOW_BASE`` | RW     | 0         | ``[21:0]`` page bits ``[29:8]`` of the       |
|          |                 |        |           | window                                       |
+----------+-----------------+--------+-----------+----------------------------------------------+
| 0x003    | ``PAGE_INIT``   | WO     |           | ``[7:0]`` window index of the page to        |
|          |                 |        |           | initialize. Reads 0                          |
+----------+-----------------+--------+-----------+----------------------------------------------+
| 0x004    | ``DIR_INDEX``   | RW     | 0         | ``[7:0]`` directory entry that ``DIR_BASE``  |
|          |                 |        |           | reaches                                      |
+----------+-----------------+--------+-----------+----------------------------------------------+
| 0x005    | ``DIR_STATE``   | RW     | 0         | ``[4:0]`` state bits written into the entry  |
|          |                 |        |           | with ``DIR_BASE``                            |
+----------+-----------------+--------+-----------+----------------------------------------------+
| 0x006    | ``DIR_BASE``    | RW     | undefined | ``[28:0]`` region base of entry              |
|          |                 |        |           | ``DIR_INDEX``                                |
+----------+-----------------+--------+-----------+----------------------------------------------+
| 0x007    | ``DROPPED``     | RW     | 0         | Dropped-return count of slice k in bits      |
|          |                 |        |           | ``[8k+7:8k]``, saturating at 255             |
+----------+-----------------+--------+-----------+----------------------------------------------+
| 0x010 to | ``MAPPED``      | RO     | 0         | Word k, bit j: mapped bit of window index    |
| 0x017    |                 |        |           | 32k + j                                      |
+----------+-----------------+--------+-----------+----------------------------------------------+
| Others   |                 |        |           | Read 0                                       |
+----------+-----------------+--------+-----------+----------------------------------------------+

The registers other than ``STATUS`` belong to the core and are reset by the
core reset. ``CORE_RESET_SEEN`` belongs to the control domain and reads 1 after
a reset of either domain.

The accesses with side effects are described in the table below.

+------------------------+----------------------------------------------------------------------+
| Access                 | Effect                                                               |
+========================+======================================================================+
| ``WINDOW_BASE`` write  | Request acceptance stops, and the store waits until every memory     |
|                        | command of every earlier request has been taken at ``mcmd_*``. The   |
|                        | base is then written, every mapped bit is cleared and the write is   |
|                        | acknowledged                                                         |
+------------------------+----------------------------------------------------------------------+
| ``DIR_BASE`` write     | The same drain, then entry ``DIR_INDEX`` is written with             |
|                        | ``{DIR_STATE, base}``, its mapped bit is cleared and the write is    |
|                        | acknowledged                                                         |
+------------------------+----------------------------------------------------------------------+
| ``DIR_BASE`` read      | Returns the base of entry ``DIR_INDEX`` and loads ``DIR_STATE`` with |
|                        | the entry's state bits                                               |
+------------------------+----------------------------------------------------------------------+
| ``PAGE_INIT`` write,   | Request acceptance stops until every earlier request has left the    |
| ``CORE_RESET_SEEN``    | router. The page's mapped bit is then cleared and its slice          |
| clear                  | initializes it behind those requests. The write is acknowledged      |
|                        | after the mapped bit is set again                                    |
+------------------------+----------------------------------------------------------------------+
| ``PAGE_INIT`` write,   | Acknowledged without effect                                          |
| ``CORE_RESET_SEEN``    |                                                                      |
| set                    |                                                                      |
+------------------------+----------------------------------------------------------------------+
| ``STATUS`` write       | A 1 in bit 0 clears ``CORE_RESET_SEEN``                              |
+------------------------+----------------------------------------------------------------------+
| ``DROPPED`` write      | Clears all four counts, whatever the data                            |
+------------------------+----------------------------------------------------------------------+

A ``DIR_BASE`` read or write uses the directory in a cycle without a request.
An access that has waited 16 cycles for one makes ``req_ready`` low for one
cycle. The five state bits are kept for firmware and are not interpreted by the
store.


7. Clocks, resets and scan
==========================

The clock, reset and scan ports are listed in the table below.

+---------------+-----+------+---------------------------------------------------+
| Signal        | Dir | Bits | Description                                       |
+===============+=====+======+===================================================+
| ``clk``       | in  | 1    | Core clock, 850 MHz, 100 MHz in shift mode        |
+---------------+-----+------+---------------------------------------------------+
| ``rst_n``     | in  | 1    | Core reset, active low, asynchronous assertion    |
+---------------+-----+------+---------------------------------------------------+
| ``ctl_clk``   | in  | 1    | Control clock, 100 MHz, asynchronous to ``clk``   |
+---------------+-----+------+---------------------------------------------------+
| ``ctl_rst_n`` | in  | 1    | Control reset, active low, asynchronous assertion |
+---------------+-----+------+---------------------------------------------------+
| ``scan_en``   | in  | 1    | Scan shift enable                                 |
+---------------+-----+------+---------------------------------------------------+
| ``scan_mode`` | in  | 1    | Scan test mode                                    |
+---------------+-----+------+---------------------------------------------------+
| ``scan_in``   | in  | 112  | Chain inputs                                      |
+---------------+-----+------+---------------------------------------------------+
| ``scan_out``  | out | 112  | Chain outputs                                     |
+---------------+-----+------+---------------------------------------------------+

Each reset lasts at least its shortest length (Spurge-CLS Specification,
section 7.2). By the end of either reset the handshake outputs of its domain
are 0 and never unknown. What each reset alone does at the ports is given in
the table below.

+----------------+---------------------------------------+---------------------------------------+
| Port           | Core reset (``rst_n``)                | Control reset (``ctl_rst_n``)         |
+================+=======================================+=======================================+
| ``req_ready``  | Low during the reset and for up to 8  | Not affected                          |
|                | ``clk`` cycles after ``rst_n`` rises  |                                       |
+----------------+---------------------------------------+---------------------------------------+
| ``rsp_valid``  | Low. Requests in flight get no        | Not affected                          |
|                | response                              |                                       |
+----------------+---------------------------------------+---------------------------------------+
| ``mcmd_valid`` | Low. Commands not yet taken are lost  | Not affected                          |
+----------------+---------------------------------------+---------------------------------------+
| ``mret_valid`` | Must be low, because the memory       | Not affected                          |
|                | controller is reset with ``rst_n``    |                                       |
+----------------+---------------------------------------+---------------------------------------+
| ``ctl_ack``    | An access open at any time during the | Low. The open access is dropped and   |
|                | reset is acknowledged after it ends,  | may or may not have taken effect      |
|                | without effect and with ``ctl_rdata`` |                                       |
|                | 0. An access that opens within 8      |                                       |
|                | ``clk`` cycles after ``rst_n`` rises  |                                       |
|                | may also be acknowledged without      |                                       |
|                | effect                                |                                       |
+----------------+---------------------------------------+---------------------------------------+

After a core reset ``WINDOW_BASE`` is 0 and no page is mapped, so requests get
MISS or UNMAPPED until pages are mapped again. A request offered in the first
cycle after a reset waits for ``req_ready`` and is then handled as usual.
``ctl_req`` is ignored while ``ctl_rst_n`` is low, and an access may start in
the first ``ctl_clk`` cycle after it rises. A ``ctl_req`` that is high when
``ctl_rst_n`` rises starts an access in that first cycle.

In shift mode ``scan_en`` and ``scan_mode`` are high and both clocks run at 100
MHz. ``scan_in[20k+19:20k]`` and ``scan_out[20k+19:20k]`` are the chains of
slice k, and bits ``[107:80]`` the top's own.


8. Where requests meet
======================

The outcome wherever two requests, or a request and a control access or reset,
meet on one line, page, slot, port or the directory is given in the table
below. Order means acceptance order at ``req_*``. A control access is open from
the edge at which ``ctl_req`` is seen high until the edge at which ``ctl_ack``
rises. The last column names the testbench run (``+test=NAME``) whose checks
cover the rule, or says that none does.

+----------------------------+------------------------------------------------------------+----------------------+
| Case                       | Outcome                                                    | Test                 |
+============================+============================================================+======================+
| Two requests to one line   | Take effect in acceptance order. A read returns the data   | ``hazards``,         |
|                            | and class of the latest earlier write, or zero data and    | ``random``           |
|                            | class 0 when the line was invalid or freed. Their          |                      |
|                            | responses leave in any order                               |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| Two reads of one line      | Both return the same data, in any order                    | ``hazards``          |
+----------------------------+------------------------------------------------------------+----------------------+
| A read, then a write or    | The read returns the block as it was when the read was     | ``hazards``          |
| free of one line           | accepted. Its read command leaves ahead of the write       |                      |
|                            | command                                                    |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| A write, then a read of    | The write command leaves first, and the memory controller  | ``hazards``, and     |
| one block                  | completes them in that order, so the read returns the      | every test for the   |
|                            | written data                                               | order of commands    |
|                            |                                                            | that share bytes     |
+----------------------------+------------------------------------------------------------+----------------------+
| A tag used again           | A tag can be offered in a new request from the cycle after | ``workload``,        |
|                            | its response transfers                                     | ``random``           |
+----------------------------+------------------------------------------------------------+----------------------+
| Allocating requests to one | Take effect in acceptance order, so block addresses are    | ``rates``, ``cases`` |
| page                       | those of the allocation rule applied in that order. Loops  | (``buddy_merge``,    |
|                            | on one page start at least 6 cycles apart                  | ``buddy_pair``)      |
+----------------------------+------------------------------------------------------------+----------------------+
| Writes of different lines  | Their byte masks are disjoint. Within a slice they leave   | ``space``, ``cases`` |
| into one frame             | in acceptance order, and the memory controller must apply  | (``buddy_merge``)    |
|                            | each mask                                                  |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| A freed block reused by    | The old owner's commands leave before the new owner's      | ``space``, ``cases`` |
| another line               | write                                                      | (``buddy_merge``)    |
+----------------------------+------------------------------------------------------------+----------------------+
| Requests to different      | Independent. Their responses and commands leave in any     | ``workload``,        |
| pages                      | order across slices                                        | ``rates``            |
+----------------------------+------------------------------------------------------------+----------------------+
| One staging slot           | Held by one request until its write data has left or its   | ``hazards``          |
|                            | read response has been sent. With every slot held, the     |                      |
|                            | slice refuses requests and ``req_ready`` falls             |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| Read return and requests   | The return is always taken. The slice refuses requests     | ``hazards``          |
| at one slice               | while its return buffer could not take another             |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| Read returns among         | Each is matched by its tag, in any order among reads       | every test (the      |
| themselves                 |                                                            | memory model returns |
|                            |                                                            | in random order)     |
+----------------------------+------------------------------------------------------------+----------------------+
| Return with no outstanding | Dropped and counted in ``DROPPED`` for slice               | ``control``          |
| read                       | ``mret_tag[7:6]``, saturating at 255                       |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| Response port              | Five sources (four slices and the router) take turns. Each | ``control`` (a slice |
|                            | slice reports its pressure, 0 to 3 as its free staging     | at pressure 0 behind |
|                            | slots fall below 48, 32 and 16, and only the offers at the | three at pressure 2  |
|                            | highest pressure present compete, the one served least     | leaves after 32      |
|                            | recently first. A source refused 32 times in cycles with   | refusals, each slice |
|                            | room at the port since its last grant counts as pressure   | in turn),            |
|                            | 3, as the router always does. None is lost while           | ``workload`` (the    |
|                            | ``rsp_ready`` is low. The router stops accepting requests  | 600-cycle bound at   |
|                            | before its own queue could overflow. At full load          | full load and for    |
|                            | (Spurge-CLS Specification, section 10.1) with both ready   | reads alone),        |
|                            | pins high and reads returned within 59 cycles, every       | ``long_load`` (the   |
|                            | response leaves within 600 cycles of its acceptance        | same bound over one  |
|                            |                                                            | continuous load)     |
+----------------------------+------------------------------------------------------------+----------------------+
| Memory command port        | The four slices take turns as at the response port. Within | ``control`` (a       |
|                            | a slice, commands leave in the order formed, and across    | slice's command at   |
|                            | slices the order is free                                   | pressure 0 behind    |
|                            |                                                            | three slices at      |
|                            |                                                            | pressure 2 leaves    |
|                            |                                                            | after exactly 36     |
|                            |                                                            | commands of theirs,  |
|                            |                                                            | each slice in turn), |
|                            |                                                            | every other test,    |
|                            |                                                            | with ``mcmd_ready``  |
|                            |                                                            | held low in          |
|                            |                                                            | ``remap`` and        |
|                            |                                                            | ``cases``            |
|                            |                                                            | (``region_move``)    |
+----------------------------+------------------------------------------------------------+----------------------+
| Response and commands of   | They share the slice's output word, and write commands go  | ``control`` (exactly |
| one slice                  | first, though a response without data may leave beside a   | seven with one, two  |
|                            | write command. Between the cycle in which a response of    | and four slices      |
|                            | the slice begins to wait and its grant, at most seven      | sending, three then  |
|                            | write commands of the slice are granted. A write's         | none after an early  |
|                            | response begins to wait 4 cycles after its command is      | turn, at most seven  |
|                            | granted, so up to three more write commands of the slice   | under memory stalls, |
|                            | may be granted before the seven are counted. While the     | a response without   |
|                            | response port refuses it, exactly seven are granted when   | data leaving beside  |
|                            | the slice holds that many write commands formed before it  | waiting write        |
|                            | began to wait and no request or read return reaches the    | commands at a free   |
|                            | slice meanwhile, and no further write command until it is  | port, read responses |
|                            | taken. It takes its turn earlier only in a cycle that      | leaving ahead of     |
|                            | follows one in which the slice offered no write command,   | read commands held   |
|                            | while no command of the slice waits to leave. A response   | at ``mcmd_ready``    |
|                            | refused in its turn keeps the word, so write commands      | low, a read command  |
|                            | formed later wait behind it. A requester that holds        | behind a write       |
|                            | ``rsp_ready`` low with the response port full therefore    | waiting a cycle for  |
|                            | stops that slice's write commands after at most seven      | a waiting response,  |
|                            | more, and with them any drain                              | then a ``DIR_BASE``  |
|                            |                                                            | drain). The 4 cycles |
|                            |                                                            | are not checked      |
+----------------------------+------------------------------------------------------------+----------------------+
| Write response and its     | The response is sent once the command has been granted to  | none checks this     |
| command                    | the command port. It can leave before the command          | order                |
|                            | transfers at ``mcmd_*``, so it does not mean that the      |                      |
|                            | write has reached memory                                   |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| Directory, request and     | The request takes the directory first. A control access    | ``rates``,           |
| control access             | waiting 16 cycles makes ``req_ready`` low for one cycle    | ``control``          |
+----------------------------+------------------------------------------------------------+----------------------+
| Control accesses among     | One at a time, by the handshake. Mapped bits change only   | ``control``,         |
| themselves                 | inside ``WINDOW_BASE``, ``DIR_BASE`` and ``PAGE_INIT``     | ``random``           |
|                            | accesses and by a core reset, so a ``MAPPED`` read returns |                      |
|                            | the bits as the last acknowledged access left them         |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| ``DIR_INDEX`` or           | No effect on requests. The ``DIR_BASE`` read takes one     | ``control`` (every   |
| ``DIR_STATE`` write,       | directory cycle as above                                   | register under full  |
| ``DIR_BASE`` read against  |                                                            | traffic)             |
| traffic                    |                                                            |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| ``WINDOW_BASE`` or         | Requests accepted before the access opens complete with    | ``remap``,           |
| ``DIR_BASE`` write against | the old values, and requests accepted after it closes see  | ``control``,         |
| traffic                    | the new ones, so the affected pages get UNMAPPED until     | ``cases``            |
|                            | initialized. A request accepted while it is open sees      | (``region_move``)    |
|                            | either the old or the new values, never a mixture          |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| Region moved to a page in  | The drain of the ``DIR_BASE`` or ``WINDOW_BASE`` write     | ``remap``, ``cases`` |
| another slice              | puts every old write at ``mcmd_*`` before any command of   | (``region_move``)    |
|                            | the new page                                               |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| ``PAGE_INIT`` against      | Requests accepted before the access opens complete on the  | ``remap`` (reads of  |
| requests to its page       | old state. Requests accepted after it closes find every    | a mapped page held   |
|                            | line of the page invalid and its region free. A request    | in the router and    |
|                            | accepted while it is open gets one of three outcomes: the  | its slice by         |
|                            | old state, UNMAPPED or the initialized page                | ``mcmd_ready`` low,  |
|                            |                                                            | and reads accepted   |
|                            |                                                            | while the init is    |
|                            |                                                            | open), ``cases``     |
|                            |                                                            | (``init_again``,     |
|                            |                                                            | after the            |
|                            |                                                            | acknowledge)         |
+----------------------------+------------------------------------------------------------+----------------------+
| ``PAGE_INIT`` against      | No effect on results. Request acceptance stops until every | ``cases``            |
| other pages of its slice   | earlier request has left the router, and allocating        | (``init_again``).    |
|                            | requests in that slice wait up to 16 cycles                | The 16-cycle wait is |
|                            |                                                            | not measured         |
+----------------------------+------------------------------------------------------------+----------------------+
| ``PAGE_INIT`` with         | Acknowledged without effect. The page keeps its mapped bit | ``core_reset``       |
| ``CORE_RESET_SEEN`` set    |                                                            |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| ``DROPPED`` access against | The order is free. A write may or may not clear a return   | none                 |
| a dropped return           | dropped while it is open, and a read returns the count     |                      |
|                            | before or after it. A return is counted within 8 ``clk``   |                      |
|                            | cycles of its transfer at ``mret_*``, so an access that    |                      |
|                            | opens sooner may or may not see it                         |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| Core reset against traffic | Requests in flight are lost without response, and SRAM     | ``core_reset``       |
|                            | contents become undefined                                  |                      |
+----------------------------+------------------------------------------------------------+----------------------+
| Core reset against a       | The access is acknowledged after the reset ends, without   | ``core_reset`` (a    |
| control access             | effect and with ``ctl_rdata`` 0. This holds for a          | read, a              |
|                            | ``STATUS`` write too, so ``CORE_RESET_SEEN`` stays set     | ``WINDOW_BASE``      |
|                            |                                                            | write held by its    |
|                            |                                                            | drain, a             |
|                            |                                                            | ``PAGE_INIT``, and   |
|                            |                                                            | ``ID`` reads and     |
|                            |                                                            | ``STATUS`` writes    |
|                            |                                                            | with the reset's     |
|                            |                                                            | fall swept over      |
|                            |                                                            | three ``ctl_clk``    |
|                            |                                                            | cycles)              |
+----------------------------+------------------------------------------------------------+----------------------+
| Control reset against a    | The access may or may not take effect. Traffic is not      | ``ctl_reset`` (a     |
| control access             | affected, apart from a drain that the access had already   | ``DIR_STATE`` write  |
|                            | started                                                    | and a ``MAPPED``     |
|                            |                                                            | read under traffic). |
|                            |                                                            | No test resets the   |
|                            |                                                            | control domain       |
|                            |                                                            | during a drain       |
+----------------------------+------------------------------------------------------------+----------------------+
| Access in the first cycle  | A request offered in the first ``clk`` cycle after         | ``core_reset``,      |
| after a reset              | ``rst_n`` rises waits for ``req_ready`` and is then        | ``ctl_reset``        |
|                            | handled as usual. A control access may start in the first  |                      |
|                            | ``ctl_clk`` cycle after ``ctl_rst_n`` rises                |                      |
+----------------------------+------------------------------------------------------------+----------------------+

The testbench compares every response with the reference model and checks
that commands sharing bytes of one frame reach ``mcmd_*`` in acceptance order.
A rule marked with a run is covered by those checks during that run's traffic.


9. Slice partition
==================

Each ``cls_slice`` instance connects only to the top. Its ports are listed in
the table below, with directions as seen from the slice. All are synchronous to
the slice's ``clk``.

+--------------------+-----+------+---------------------------------------------------------------+
| Signal             | Dir | Bits | Description                                                   |
+====================+=====+======+===============================================================+
| ``clk``            | in  | 1    | Gated slice clock from the top                                |
+--------------------+-----+------+---------------------------------------------------------------+
| ``rst_n``          | in  | 1    | Core reset, registered at the top, synchronous                |
+--------------------+-----+------+---------------------------------------------------------------+
| ``scan_en``        | in  | 1    | Scan shift enable                                             |
+--------------------+-----+------+---------------------------------------------------------------+
| ``scan_mode``      | in  | 1    | Scan test mode                                                |
+--------------------+-----+------+---------------------------------------------------------------+
| ``scan_in``        | in  | 17   | Chain inputs                                                  |
+--------------------+-----+------+---------------------------------------------------------------+
| ``scan_out``       | out | 17   | Chain outputs                                                 |
+--------------------+-----+------+---------------------------------------------------------------+
| ``in_valid``       | in  | 1    | Request from the router                                       |
+--------------------+-----+------+---------------------------------------------------------------+
| ``in_ready``       | out | 1    | The slice can take a request. From a flop, low in reset       |
+--------------------+-----+------+---------------------------------------------------------------+
| ``in_opcode``      | in  | 2    | 0 read, 1 write, 2 free, 3 page init                          |
+--------------------+-----+------+---------------------------------------------------------------+
| ``in_page``        | in  | 6    | Local page                                                    |
+--------------------+-----+------+---------------------------------------------------------------+
| ``in_line``        | in  | 6    | Line in the page                                              |
+--------------------+-----+------+---------------------------------------------------------------+
| ``in_class``       | in  | 2    | New class of a write                                          |
+--------------------+-----+------+---------------------------------------------------------------+
| ``in_tag``         | in  | 8    | Request tag                                                   |
+--------------------+-----+------+---------------------------------------------------------------+
| ``in_base``        | in  | 29   | Region base from the directory                                |
+--------------------+-----+------+---------------------------------------------------------------+
| ``in_data``        | in  | 512  | Write data                                                    |
+--------------------+-----+------+---------------------------------------------------------------+
| ``ret_valid``      | in  | 1    | Read return for this slice                                    |
+--------------------+-----+------+---------------------------------------------------------------+
| ``ret_slot``       | in  | 6    | Slot of the return (``mret_tag[5:0]``)                        |
+--------------------+-----+------+---------------------------------------------------------------+
| ``ret_data``       | in  | 512  | Returned frame                                                |
+--------------------+-----+------+---------------------------------------------------------------+
| ``rsp_req``        | out | 1    | A response is offered in this cycle. From a flop              |
+--------------------+-----+------+---------------------------------------------------------------+
| ``rsp_grant``      | in  | 1    | The response offered in the previous cycle is taken. From a   |
|                    |     |      | register at the top                                           |
+--------------------+-----+------+---------------------------------------------------------------+
| ``rsp_class``      | out | 2    | Class of the response offered in the previous cycle           |
+--------------------+-----+------+---------------------------------------------------------------+
| ``rsp_tag``        | out | 8    | Tag of that response                                          |
+--------------------+-----+------+---------------------------------------------------------------+
| ``rsp_status``     | out | 2    | Status of that response                                       |
+--------------------+-----+------+---------------------------------------------------------------+
| ``rsp_has_data``   | out | 1    | That response carries data in ``dout``                        |
+--------------------+-----+------+---------------------------------------------------------------+
| ``cmd_req``        | out | 1    | A command is offered in this cycle. From a flop               |
+--------------------+-----+------+---------------------------------------------------------------+
| ``cmd_grant``      | in  | 1    | The command offered in the previous cycle is taken. From a    |
|                    |     |      | register at the top                                           |
+--------------------+-----+------+---------------------------------------------------------------+
| ``cmd_write``      | out | 1    | Write of the command offered in the previous cycle            |
+--------------------+-----+------+---------------------------------------------------------------+
| ``cmd_addr``       | out | 40   | Address of that command                                       |
+--------------------+-----+------+---------------------------------------------------------------+
| ``cmd_mask``       | out | 64   | Byte mask of that command                                     |
+--------------------+-----+------+---------------------------------------------------------------+
| ``cmd_slot``       | out | 6    | Slot of that command                                          |
+--------------------+-----+------+---------------------------------------------------------------+
| ``dout``           | out | 512  | Data of the response or command offered in the previous cycle |
+--------------------+-----+------+---------------------------------------------------------------+
| ``pressure``       | out | 2    | 0 to 3 as the free staging slots fall below 48, 32 and 16.    |
|                    |     |      | From a flop                                                   |
+--------------------+-----+------+---------------------------------------------------------------+
| ``active``         | out | 1    | A clock edge could change a slice register other than through |
|                    |     |      | ``in_valid`` or ``ret_valid``                                 |
+--------------------+-----+------+---------------------------------------------------------------+
| ``busy``           | out | 1    | The slice holds a request whose command has not been granted, |
|                    |     |      | or a command not yet granted                                  |
+--------------------+-----+------+---------------------------------------------------------------+
| ``init_done``      | out | 1    | One-cycle pulse when an init has written its last row         |
+--------------------+-----+------+---------------------------------------------------------------+
| ``init_page``      | out | 6    | Local page of that init                                       |
+--------------------+-----+------+---------------------------------------------------------------+
| ``return_dropped`` | out | 1    | One-cycle pulse for each dropped return                       |
+--------------------+-----+------+---------------------------------------------------------------+

The slice follows these rules.

- A request transfers at an edge with ``in_valid`` and ``in_ready`` both high.
  The router holds a request until it is taken. An init uses only
  ``in_page``, gets no response and ends with ``init_done``.
- The top has already selected the slice by ``mret_tag[7:6]``, and the slice
  takes every return.
- A request line high in cycle N offers a word. In cycle N+1 the slice drives
  that word's ``dout`` and fields from flops, taken or not, and the top's grant
  for it arrives, also from a flop. The stage under the slice captures the
  word at the end of N+1 when it is granted. A grant comes only in the cycle
  after an offer.
- A refused word stays offered while both request lines are low, and
  ``dout`` and the fields keep it. The top's arbiters count such a slice as
  requesting on the line that was refused, and may grant it then.
- A line is high in two consecutive cycles only while the slice holds a second
  word of that kind. The second offer carries the first word if it was refused
  and the second if it was taken, so words of one kind leave in order and none
  leaves twice.
- Both lines are high together only when the command is a read, whose
  ``dout`` is don't-care, or the response has no data. ``dout`` then carries
  the response's data or the write command's, and the top clears it on the
  response bus when ``rsp_has_data`` is low. One word of data a cycle can
  leave a slice.
- The top uses ``active`` for the slice's clock gate, ``busy`` for the drain,
  ``init_done`` to set the mapped bit and ``return_dropped`` for the
  ``DROPPED`` count.
