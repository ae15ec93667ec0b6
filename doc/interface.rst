=============
DSB interface
=============

DSB has four groups of data ports. The transport streams on the west edge run at
clk_core, the two socket-0 links on the north edge and the two socket-1 links on the
south edge run at clk_link, and the command port on the east edge runs at clk_cmd. The
east edge also carries the ring at clk_ring, the clocks, the resets, the test ports and
two phase outputs. clk_link and clk_cmd are made inside the block from clk_core, at one
half and one quarter of its rate, and rise together with it.

Every data port uses valid and ready with the AXI4-Stream rules. A transfer takes place
at a rising edge of the port's clock where valid and ready are both high, and a valid,
once high, stays high with its data unchanged until the transfer. The block keeps these
rules on its outputs and may expect them on its inputs. Its partners may drop ready at
any time.


Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - parameter
     - default
     - meaning
   * - ``WR_STAGE_DEPTH``
     - 1
     - write staging per link, in chunks of 8 beats (1 or 2)
   * - ``NODE_ID``
     - 4'd3
     - the ring node's number

The testbench uses the defaults.


Ports
=====

N is 0 to 3, and links 0 and 1 belong to socket 0, links 2 and 3 to socket 1. "Flop"
means that the output comes straight from a flip-flop, apart from the gate that closes it
in reset. All ports are single-edge, on the rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 12 51

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - main clock, 1,062.5 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to clk_core
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the clk_core, clk_link and clk_cmd domains, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - reset of the ring node, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the scan modes, changed only while ``rst_n`` is low
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - clk_core
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 8
     - clk_core
     - scan chain outputs, 0 in the RTL, the chains are stitched in layout
   * - ``phase_link``
     - out
     - 1
     - clk_core
     - flop, high in each clk_core cycle that ends with a clk_link rise
   * - ``phase_cmd``
     - out
     - 1
     - clk_core
     - flop, high in each clk_core cycle that ends with a clk_cmd rise
   * - ``trn_rd_tvalid``
     - out
     - 1
     - clk_core
     - flop, read data valid
   * - ``trn_rd_tready``
     - in
     - 1
     - clk_core
     - transport takes the read beat
   * - ``trn_rd_tdata``
     - out
     - 512
     - clk_core
     - read data, one of two buffer entries through a 2:1 multiplexer
   * - ``trn_rd_tlast``
     - out
     - 1
     - clk_core
     - last beat of a command
   * - ``trn_rd_tid``
     - out
     - 8
     - clk_core
     - flow number
   * - ``trn_rd_tuser``
     - out
     - 1
     - clk_core
     - error flag of the beat's chunk
   * - ``trn_wr_tvalid``
     - in
     - 1
     - clk_core
     - write data valid
   * - ``trn_wr_tready``
     - out
     - 1
     - clk_core
     - flop, the block takes the write beat
   * - ``trn_wr_tdata``
     - in
     - 512
     - clk_core
     - write data
   * - ``trn_wr_tlast``
     - in
     - 1
     - clk_core
     - last beat of a write command
   * - ``cmd_valid``
     - in
     - 1
     - clk_cmd
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - clk_cmd
     - flop, the block takes the command
   * - ``cmd_data``
     - in
     - 128
     - clk_cmd
     - command, see `Commands`_
   * - ``lnkN_req_valid``
     - out
     - 1
     - clk_link
     - flop, request beat valid
   * - ``lnkN_req_ready``
     - in
     - 1
     - clk_link
     - controller takes the request beat
   * - ``lnkN_req_hdr``
     - out
     - 68
     - clk_link
     - request header, see `Link requests`_
   * - ``lnkN_req_data``
     - out
     - 512
     - clk_link
     - write data, 0 on read requests
   * - ``lnkN_req_last``
     - out
     - 1
     - clk_link
     - last beat of a request
   * - ``lnkN_cpl_valid``
     - in
     - 1
     - clk_link
     - completion beat valid
   * - ``lnkN_cpl_ready``
     - out
     - 1
     - clk_link
     - flop, the block takes the completion beat
   * - ``lnkN_cpl_tag``
     - in
     - 6
     - clk_link
     - read tag of the beat
   * - ``lnkN_cpl_data``
     - in
     - 512
     - clk_link
     - read data
   * - ``lnkN_cpl_last``
     - in
     - 1
     - clk_link
     - last beat of the tag
   * - ``lnkN_cpl_err``
     - in
     - 1
     - clk_link
     - error completion
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - ring message valid
   * - ``ring_in_data``
     - in
     - 64
     - clk_ring
     - ring message, see `Ring node`_
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - flop, ring message valid
   * - ``ring_out_data``
     - out
     - 64
     - clk_ring
     - flop, ring message

The ring has no ready. A message on ``ring_in`` is taken in every clk_ring cycle in which
``ring_in_valid`` is high.


Port timing structure
=====================

Every ready input feeds only the next state of its valid flop and of at most 16 copies of
a read-pointer flop. Each output with data has a two-entry buffer, and the data output
is a 2:1 multiplexer of the two entries, selected by a read-pointer copy. A ready input
therefore never fans out across 512 bits, and a beat is neither repeated nor lost when
ready drops.

Every valid and data input goes into a pin register that loads in every cycle. The
block's ready output is a flop, so it reacts to a full buffer one cycle late, and the
block has a skid entry behind the pin register for that cycle. The rule seen at the port
is simple. The block takes every beat presented while its ready is high.


Commands
========

A command is 128 bits, and every bit is used.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 127
     - write, 1 to write host memory from ``trn_wr``, 0 to read host memory to ``trn_rd``
   * - 126:112
     - reserved, must be 0
   * - 111:104
     - tenant
   * - 103:96
     - flow
   * - 95:32
     - host byte address
   * - 31:0
     - byte length

A command is dropped, and counted in CNT_CMD_DROPPED, when any of these holds:

- a reserved bit is set,
- address bits 5:0 are not 0,
- length bits 5:0 are not 0,
- the length is 0,
- address + length is more than 2^64.

A dropped command is not looked up, so it changes no flow state. A dropped read produces
nothing on ``trn_rd``. A dropped write with a length other than 0 still owns its data on
``trn_wr``, and its beats are discarded up to and including the next beat with tlast,
whatever the length says. A dropped command with length 0, read or write, owns no
transport beats at all.

A command is cut at 512-byte address boundaries, so each chunk has 1 to 8 beats of 64
bytes and no chunk crosses a 4 KB page. With B the command's address rounded down to a
multiple of 512, chunk i covers the bytes from max(address, B + 512i) up to, but not
including, min(address + length, B + 512(i + 1)).

As an example, a read of 1 KB at 0x1000_01C0 for tenant 6 and flow 0x21 is
``cmd_data`` = 128'h0000_0621_0000_0000_1000_01C0_0000_0400. It becomes three chunks of
1, 8 and 7 beats, shown below with the headers they get if read tags 0, 1 and 2 are free.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - bytes
     - beats
     - read tag
     - ``lnkN_req_hdr``
   * - 0x1000_01C0 to 0x1000_01FF
     - 1
     - 0
     - 68'h0_0000_0000_0040_0007
   * - 0x1000_0200 to 0x1000_03FF
     - 8
     - 1
     - 68'h0_3C00_0000_0040_0008
   * - 0x1000_0400 to 0x1000_05BF
     - 7
     - 2
     - 68'h0_5800_0000_0040_0010


Link requests
=============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of ``lnkN_req_hdr``
     - field
   * - 67
     - write
   * - 66:61
     - read tag, 0 on a write
   * - 60:58
     - beats - 1
   * - 57:0
     - host address bits 63:6

A read request is one beat, with ``req_last`` at 1 and ``req_data`` at 0. A write request
has as many beats as its header says, with ``req_last`` on the last, and the header stays
the same on every beat. A write request starts only when staging holds the whole chunk,
so its beats leave on consecutive clk_link cycles whenever ``req_ready`` is high. The
requests of one link leave in the order in which the splitter emitted their chunks.
Commands are handled in the order of acceptance, so a write whose data have not yet
arrived on ``trn_wr`` holds every request behind it on its link, reads included.

Each link has 64 read tags. A read request takes the lowest tag that is free as it
enters the link's two-entry output buffer, which can be while the request ahead of it is
still offered on ``lnkN_req``. A tag whose closing beat the link takes at a clk_link edge
is free for a request that enters that buffer from the third edge after it, or later
while the beat waits for the crossbar. A read chunk whose link has all 64 tags in use
waits for a free tag, and the requests behind it wait too.


Completions
===========

Beats of one tag arrive in address order, beats of different tags may interleave, and
``cpl_last`` marks the final beat of a tag. The link takes a beat whenever ``cpl_ready``
is high. Each beat is handled as follows.

- Normal. Beat k of the tag is written to the ROB as beat k of its group. The beat with
  ``cpl_last`` closes the tag, which frees it and completes the group.
- ``cpl_err`` at 1. The beat's data is not written, the tag closes at once whatever
  ``cpl_last`` says, and the group completes with the error flag. CNT_CPL_ERR counts it.
- ``cpl_last`` before the expected number of beats, or more beats than expected before
  ``cpl_last``. Beats past the expected number are dropped, and the group closes with the
  error flag at ``cpl_last``. CNT_CPL_ERR counts it once for the tag.
- A beat whose tag is not in use is dropped, whatever its other fields, and
  CNT_CPL_UNKNOWN[N] counts it.

A chunk with the error flag still leaves ``trn_rd`` with its full number of beats and
``trn_rd_tuser`` at 1 on each. Beats written before the error beat or the mismatch keep
their data, and only the beats that were not written are undefined.

Once a tag has closed, it can be given to the next read request of that link. A
controller therefore sends no beat of a tag after the beat that closed it, which after an
error beat means no further beat at all. A beat sent anyway is dropped and counts as
unknown while the tag is free, and lands in the new request's group once the tag has been
reused.


Transport streams
=================

Read data
---------

Each read chunk leaves ``trn_rd`` as consecutive beats, never interleaved with another
chunk. Chunks of different flows may interleave, and chunks of one flow leave in
sequence, in command order and in chunk order within a command. ``trn_rd_tid`` is the
flow, ``trn_rd_tlast`` is 1 on the last beat of a command's last chunk, and
``trn_rd_tuser`` is 1 on every beat of an error chunk. A tlast-ended packet of one TID is
therefore one read command.

Each read chunk holds one of 128 ROB groups from its emission until its last beat is read
from the ROB, and the splitter waits for a free group. Up to five beats read from the ROB
then wait for ``trn_rd`` in the output queue and buffer.

Write data
----------

Write data arrive in the order of the accepted write commands, one beat per 64 bytes,
with ``trn_wr_tlast`` on each command's last beat. A beat may arrive before its command is
accepted. The block takes it while ``trn_wr_tready`` is high and gives it to the next
accepted write command. When tlast disagrees with the length, the block lines the stream
up again at the next command.

- Early tlast, on a beat before the command's last. The command is closed early. Its
  remaining beats go to the link as zero beats without taking transport beats, and
  CNT_WR_TLAST_EARLY counts it. The next transport beat belongs to the next write
  command.
- Late tlast, missing on the command's last beat. The transport beats after the
  command's last beat are discarded up to and including the next tlast, and
  CNT_WR_TLAST_LATE counts it.

The discard of a dropped write ends at the first tlast and is not checked against a
length, so it never counts as early or late.


Flow choice
===========

The balancer looks up the flow state and the tenant's affinity once per command, not per
chunk, and writes the flow state back after choosing the link.

Flow state
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of the 34-bit word
     - field
   * - 33:32
     - link
   * - 31:24
     - next read sequence
   * - 23:8
     - chunks issued, reads and writes, 16 bits, wrapping
   * - 7:0
     - moves, link changes of a valid entry, saturating at 255

A 256-bit valid vector, cleared by ``rst_n``, goes with the memory. An invalid entry reads
as link 0, sequence 0, counts 0 and not outstanding. The write-back stores the chosen
link, adds the command's read chunks to the next sequence (mod 256) and its chunks to the
chunk count, adds one to the moves if the entry was valid and the link changed, and sets
the entry valid.

Tenant affinity
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of the 32-bit word
     - field
   * - 31:8
     - spill threshold, 24 bits
   * - 7:4
     - link enable mask, bit N for link N, 0000 meaning all links enabled
   * - 3
     - home socket
   * - 2
     - spill enable
   * - 1
     - home tie
   * - 0
     - far tie

This memory also has a 256-bit valid vector. An invalid entry reads as the default entry
{SPILL_THRESH, 4'b1111, tenant[0], 1'b1, 1'b0, 1'b0}, taking the SPILL_THRESH register's
current value. Even tenants are thus at home on socket 0 and odd tenants on socket 1 until
their entry is written.

Outstanding flows
-----------------

A flow is outstanding when its entry is valid and any of these holds:

- its next read sequence differs from its release sequence in the ROB,
- the splitter holds a read command of the flow with chunks still to emit,
- a write chunk of the flow is in the splitter, in its link's queue or staging, or on
  its way out of the link, until its last beat leaves.

A flow's release sequence advances in the clk_core cycle after its chunk is picked for
release, before the chunk's beats leave ``trn_rd``. A read therefore stops counting as
outstanding once its last chunk has been picked, and the flow may move from then on. The
picked chunk's data are already in the ROB and leave ahead of any later chunk of the
flow, so the read order holds across the move.

Link choice
-----------

An outstanding flow keeps its link. For any other flow the home links are 2h and 2h + 1,
where h is the home socket, and the far links 2f and 2f + 1, where f = 1 - h.

1. The candidates are the enabled home links whose load is at most the spill threshold.
   If there are any, the one with the lower load is chosen, and equal loads go to link
   2h + home tie.
2. Otherwise, if spill is enabled and a far link is enabled, the enabled far link with
   the lower load is chosen, and equal loads go to link 2f + far tie.
3. Otherwise the enabled link with the lowest load is chosen, and equal loads go to the
   lowest link number.

As an example, take tenant 6 with its default entry (home socket 0, threshold 1,024) and
loads of 300, 200, 50 and 0 on links 0 to 3. Both home links are candidates and link 1
is chosen. With loads of 2,000 and 1,500 on links 0 and 1 neither is a candidate, and
the flow spills to link 3.

Loads and latency
-----------------

The load of link N is LINK_WEIGHT[N] x out_beats + LAT_WEIGHT x lat_avg, 20 bits. Here
out_beats counts the beats of read chunks from their emission until their tag closes and
the beats of write chunks from their emission until each beat leaves. A lookup may see
loads up to 3 clk_link cycles old.

The latency time unit is 8 clk_link cycles. A read request takes a 10-bit time stamp when
its tag is allocated. When its tag closes, the sample is the elapsed time in units,
saturating at 1,023, and correct past a wrap of the stamp counter (a 2-bit wrap count per
tag). The link then updates a 13-bit accumulator, lat_acc <= lat_acc - (lat_acc >> 3) +
sample, and lat_avg is lat_acc[12:3].

While link N has no read tag in use, lat_acc decays at every tick of a free-running
256-cycle clk_link counter, lat_acc <= lat_acc - max(lat_acc >> 3, 1), down to 0. A tick
that falls in the cycle that applies a sample is skipped. The first decay step therefore
comes at most 256 clk_link cycles after the last sample.

Tag memory
----------

The read-tag memory is internal, and its word is listed here for completeness.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of the 28-bit word
     - field
   * - 27:21
     - ROB group
   * - 20:13
     - flow
   * - 12:10
     - beats - 1
   * - 9:0
     - time stamp


Ring node
=========

Messages
--------

The ring carries one 64-bit message per clk_ring cycle with no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63:60
     - destination node
   * - 59:56
     - source node
   * - 55:52
     - op
   * - 51:40
     - register address, 12 bits
   * - 39:0
     - data, values right-aligned

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - op
     - meaning
   * - 1
     - WRITE, a request
   * - 2
     - READ, a request
   * - 8
     - WRITE_ACK, the answer to a WRITE
   * - 9
     - READ_DATA, the answer to a READ, with the value in data
   * - 10
     - BUSY, the node is carrying out another access
   * - 11
     - ERROR, invalid address or a write to a read-only register

A message whose destination is not ``NODE_ID`` is on ``ring_out``, unchanged, in the
clk_ring cycle that follows the edge that sampled it on ``ring_in``, so the next node
samples it one edge later. A message to ``NODE_ID`` with any op other than 1 or 2 is
dropped.

A request (op 1 or 2) to ``NODE_ID`` is consumed and handled in this order, so ERROR
takes precedence over BUSY.

1. If its address is not in the register map, or it writes a read-only register, the
   node answers ERROR on ``ring_out`` in the clk_ring cycle that follows the edge that
   sampled the request, the slot that the request would have taken.
2. Otherwise, if an access is in flight, it answers BUSY in the same way.
3. Otherwise the node accepts the access, which crosses to clk_link and is carried out
   there. Its answer, WRITE_ACK or READ_DATA, leaves in the first free ``ring_out`` slot
   after the access is done. A slot is free when no message passes and no ERROR or BUSY
   is answered in it.

Every answer has the request's source as destination, ``NODE_ID`` as source and the
request's address. ERROR, BUSY and WRITE_ACK carry data 0, and READ_DATA carries the value
read. An access is in flight from its acceptance until its answer has left ``ring_out``.

Registers
---------

Values are right-aligned in data[39:0]. Unused bits read as 0 and writes ignore them.
Every register is reset by ``rst_n``, not by ``rst_ring_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 18 32

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000-0x0FF
     - AFFINITY[t]
     - RW
     - default entry
     - 32, the affinity word of tenant t
   * - 0x100-0x1FF
     - FLOW_STATE[f]
     - RO
     - idle
     - 34, the flow-state word of flow f
   * - 0x200-0x203
     - LINK_WEIGHT[N]
     - RW
     - 1
     - 8
   * - 0x204
     - LAT_WEIGHT
     - RW
     - 1
     - 8
   * - 0x205
     - SPILL_THRESH
     - RW
     - 1,024
     - 24
   * - 0x210
     - CNT_CMD_DROPPED
     - RO
     - 0
     - 16, saturating
   * - 0x211
     - CNT_WR_TLAST_EARLY
     - RO
     - 0
     - 16, saturating
   * - 0x212
     - CNT_WR_TLAST_LATE
     - RO
     - 0
     - 16, saturating
   * - 0x213
     - CNT_CPL_ERR
     - RO
     - 0
     - 16, the sum of the four links' counts, saturating
   * - 0x214-0x217
     - CNT_CPL_UNKNOWN[N]
     - RO
     - 0
     - 16, saturating
   * - 0x220-0x223
     - LINK_LOAD[N]
     - RO
     - 0
     - 20
   * - 0x224-0x227
     - LAT_AVG[N]
     - RO
     - 0
     - 10

Every other address is invalid. Reading AFFINITY of an invalid entry returns the default
entry, and writing AFFINITY sets the entry valid. Reading FLOW_STATE of an invalid entry
returns 0. The counters count every event, also several in one cycle, until they saturate
at 65,535.

A ring access to AFFINITY uses any clk_link cycle that is not a command's affinity read,
and a ring READ of FLOW_STATE goes ahead of a command that waits for its flow-state read.
A command uses the values that hold at its lookup, which can come several commands after
its acceptance, and writes its flow state and CNT_CMD_DROPPED there. Seen at the ports, a
command accepted on ``cmd_*`` after the WRITE_ACK has left ``ring_out`` uses the new
value, and for one accepted earlier the order is free. A READ reflects no command
accepted after its READ_DATA has left ``ring_out``, and for one accepted earlier the
order is free.


Clocks and phase outputs
========================

clk_link passes every second clk_core pulse and clk_cmd every fourth, so clk_link rises
with every second clk_core rise and clk_cmd with every fourth, and every clk_cmd rise is
also a clk_link rise. The divided clocks are not outputs. Instead ``phase_link`` is high
in each clk_core cycle that ends with a clk_link rise, and ``phase_cmd`` in each cycle
that ends with a clk_cmd rise. Both are flops on clk_core.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - clk_core cycle
     - a
     - b
     - c
     - d
   * - ``phase_link``
     - 0
     - 1
     - 0
     - 1
   * - ``phase_cmd``
     - 0
     - 0
     - 0
     - 1
   * - clocks rising at the end of the cycle
     - core
     - core, link
     - core
     - core, link, cmd

A controller on clk_core aligns to ``phase_link`` by using it as its clock enable, or as
the enable of its own clock gate. It then samples the block's ``lnkN`` outputs and
launches its inputs to the block only at the clk_core edge that ends a cycle in which
``phase_link`` is high. A queue manager does the same with ``phase_cmd`` on the command
port. In reset both outputs are high, and the block's divided clocks then also pass every
clk_core pulse, so a partner that follows the phase outputs stays in step with the block
at all times. It must not count cycles from ``rst_n`` instead, because ``rst_n`` is
synchronized inside and its release may land on either of two edges.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - reset
     - minimum low time
     - resets
   * - ``rst_n``
     - 8 clk_core cycles, clk_core running
     - the clk_core, clk_link and clk_cmd domains
   * - ``rst_ring_n``
     - 4 clk_ring cycles, clk_ring running
     - the ring node

No port takes a transfer while the logic behind it is in reset. Every valid and ready
output is gated with its domain's reset, which falls asynchronously with the reset input,
so all of them fall together before any clock edge.

rst_n
-----

``rst_n`` clears every FIFO, queue, staging buffer, ROB table, tag bitmap, counter and
configuration register (to its default), and the valid vectors of the flow-state and
affinity memories. Every flow then reads as idle with sequence 0 and every affinity entry
as its default. Commands, chunks, staged write data and completions in flight are lost.
From the fall of ``rst_n`` to the release edge below, ``cmd_ready``, ``trn_wr_tready``,
every ``lnkN_cpl_ready``, ``trn_rd_tvalid`` and every ``lnkN_req_valid`` are low, and
``phase_link`` and ``phase_cmd`` are high. A valid output that falls this way withdraws
the beat it was offering, which is lost with everything else in flight. After the release
every ``trn_wr`` beat is data of a write command accepted from then on, so no write data
of a command from before the reset may reach ``trn_wr`` after it.

The ring node is not reset by ``rst_n``. Messages for other nodes pass as usual. A ring
access that arrives during the reset is carried out after the release and answered
normally, so a WRITE then overrides the register's reset value. A second request
meanwhile is answered BUSY. An access already in flight when ``rst_n`` falls ends in one
of two ways.

- If the clk_link side had not yet carried it out, it is carried out after the release,
  on the reset registers, and answered normally. A WRITE then overrides the reset value,
  and a READ returns the reset value.
- If the clk_link side had carried it out, it is answered with that result, WRITE_ACK
  or READ_DATA with the value from before the reset. The reset clears what a WRITE wrote.

The three domains leave reset together on one clk_core edge, 34 to 38 clk_core edges
after ``rst_n`` rises. In this design it is the 35th or the 36th edge, since the
synchronizer may take the rise at either of two edges. The release edge is also a
clk_link and a clk_cmd edge. In the four clk_core cycles after it, ``phase_link`` reads
0, 1, 0, 1 and ``phase_cmd`` reads 0, 0, 0, 1, and the pattern repeats from there. The
first clk_link rise therefore comes 2 clk_core cycles after the release edge and the
first clk_cmd rise 4 cycles after it. The ports then behave as after power-up. A ready
output may be high in the first cycle after the release, and a transfer taken then, on
any port, is handled normally.

The minimum of 8 clk_core cycles is long enough because the reset forces both divider
gates open. Every domain then clocks at the clk_core rate, and every synchronous reset
acts on its first edge, including those of clk_cmd, which at its own rate would see only
2 edges in 8 clk_core cycles. The block then holds all domains in reset for another 32
clk_core cycles before the release, so every pipeline and handshake between the three
domains is cleared whatever the length of ``rst_n``.

A controller must discard the completions of requests that it accepted before ``rst_n``
was asserted, or hold ``req_ready`` low until they have drained. After the reset every
tag is free, so a late completion for a tag that is not reused is dropped and counted in
CNT_CPL_UNKNOWN[N], but one for a reused tag would land in the new request's group.

rst_ring_n
----------

``rst_ring_n`` resets the ring node alone, through a synchronizer on the ring clock. The
node leaves reset 2 clk_ring edges after ``rst_ring_n`` rises and takes every request
sampled from the third edge on, while one sampled earlier may be lost. Messages inside
the node are lost, ``ring_out_valid`` is low during the reset, and messages on
``ring_in`` during the reset are lost too. Commands, data and completions go on as
usual, and the registers keep their values. A register access already handed to
clk_link is carried out there, but its answer is lost.

From then on the node handles messages normally, except that it may answer BUSY a few
times, until the handshake with clk_link is idle again. The minimum of 4 clk_ring cycles
covers the node's pipeline and its side of the handshake with margin, because the
synchronizer falls at once and every flop of the node resets on the first clk_ring edge.

With both resets low together, a ring access in flight is lost without an answer and
leaves no trace in the registers.

test_mode
---------

``test_mode`` changes only while ``rst_n`` is low. At 1 both divider gates pass every
pulse and the ring clock multiplexer selects clk_core, so the block has one clock for
scan shift. A shift loads every register with chain data, so before functional use
``rst_n`` and ``rst_ring_n`` are low together for at least 4 clk_ring cycles, with
``test_mode`` back at 0. The release then restores the divider phase.


Performance at the ports
========================

The targets are measured by the testbench with the defaults. GB/s means 10^9 bytes per
second, and at 64 bytes a beat one beat per clk_core cycle is 68.0 GB/s.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - figure
     - target
     - measured as
   * - ``rd_gbytes_per_s``
     - at least 68.0
     - read data on ``trn_rd`` over a sustained workload with ``trn_rd_tready`` high,
       with reads issued ahead of the writes
   * - ``wr_gbytes_per_s``
     - at least 68.0
     - write data taken on ``trn_wr``, with write commands of at most
       ``WR_STAGE_DEPTH`` chunks spread over the four links
   * - ``wr_4k_gbytes_per_s``
     - none
     - the same for 4 KB write commands, for information
   * - ``cpl_latency_cycles``
     - at most 10
     - over all chunks with no contention, the clk_core cycles from the clk_link edge
       that takes a chunk's last completion beat at the pin to the clk_core edge at
       which its first beat transfers on ``trn_rd``, with ``trn_rd_tready`` high

Back-to-back single-beat chunks of one flow leave ``trn_rd`` with no gap, and the
testbench checks it with an assertion.

Because a write waiting for its data holds the requests behind it on its link, a read
stream mixed with writes keeps its rate only if the reads are issued ahead of the writes,
as a DMA engine does to cover the read latency. The workload issues a few reads first,
and the read figure is measured that way.


Where requests meet
===================

These are the cases in which two requests meet on one address, flow, tag, bank or
register, with their outcome or the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two read commands of one flow
     - If the first is still outstanding at the second's lookup, the second goes to the
       same link. Its chunks take the following sequence tags, and all chunks of the
       first leave ``trn_rd`` before any chunk of the second. If the first is no longer
       outstanding, the link is chosen afresh and the read data still leave in command
       order. The first stops counting as outstanding once its last chunk has been
       picked for release.
   * - two write commands of one flow
     - Their data arrive in command order. While the first is outstanding the second
       goes to the same link, behind it in the link's queue. The flow moves only after
       the first command's last beat has left, so the write beats of one flow leave the
       block in command order even across a move.
   * - a read after a write of one flow
     - While the write is outstanding the read goes to the same link, and its request
       leaves after the write's last beat, since a link sends requests in emission
       order.
   * - a read behind a write on one link, of any flow
     - The read's request leaves after the write's last beat. Until the write's data
       have arrived on ``trn_wr``, the read waits.
   * - a read request when all 64 tags of its link are in use
     - It waits until a tag closes and then takes the lowest free tag. The requests
       behind it on that link wait too.
   * - two flows on one host address
     - The block orders requests only within a flow. Between flows the order is free.
   * - completions of one ROB bank from four links
     - Every beat has its own slot, so the order of the writes does not change the
       result. The release read wins the bank, and which link goes first after it is
       free. A beat that waits stays in its link's two-beat crossbar skid, and
       ``cpl_ready`` falls while the link's register toward the crossbar will hold its
       beat for another cycle. The block takes every beat presented while
       ``cpl_ready`` is high.
   * - a tag closed and reused
     - A closed tag may go to the next read request of its link as soon as it is
       free. Beats sent for the old request after the close are handled as
       said under `Completions`_.
   * - two releases of one flow
     - A flow's groups leave strictly in sequence. When a group is picked, the flow's
       next group becomes head in the same clk_core cycle, and a group installed in the
       cycle of its predecessor's pick becomes head by a bypass. Single-beat chunks of
       one flow leave back to back. A chunk of another flow may leave between them, and
       the order among flows is free.
   * - a ring write to an affinity entry that the balancer is reading
     - The write uses a clk_link cycle that is not a command's affinity read. A
       command accepted after the WRITE_ACK left uses the new entry, and for one
       accepted earlier the order is free.
   * - a ring read of a flow's state during its command's lookup
     - The READ goes ahead of a command waiting for its flow-state read. It returns the
       state before or after the command's write-back.
   * - two ring requests while one is in flight
     - The first is carried out and answered normally. Each later one is answered BUSY,
       or ERROR if its address is invalid or it writes a read-only register, in the
       clk_ring cycle that follows the edge that sampled it. ERROR takes precedence
       over BUSY.
   * - a zero-length command
     - It is dropped and counted, owns no ``trn_wr`` beats, produces nothing on
       ``trn_rd`` and leaves the flow state alone. The next beat on ``trn_wr`` belongs
       to the next write command.
   * - a 128 KB read followed by another command of the same flow
     - The read has 256 chunks, so its lookup leaves the next sequence where it was.
       The flow still counts as outstanding while the splitter holds the read, so the
       next command goes to the same link even if the loads or the affinity now favour
       another. All 256 chunks leave ``trn_rd`` before the next command's data. A
       128 KB read that starts 64 bytes into a 512-byte block has 257 chunks, and the
       same holds for it once its chunk 0 has been released.
   * - events for one counter from several links in one cycle
     - Every event counts, up to 65,535.
   * - a ring access during ``rst_n``
     - One that arrives during the reset, or was in flight and not yet carried out on
       the clk_link side, is carried out after the release, so a WRITE overrides the
       reset value. One already carried out is answered WRITE_ACK, or READ_DATA with
       the value from before the reset, and the reset clears what a WRITE wrote.
