=================
DSB specification
=================

DSB (DMA striping and balancer) sits in our dual-socket 400G NIC between the transport
engines and the four PCIe Gen5 x8 host controllers, two on each socket. It takes DMA
commands from the queue managers, cuts each command into chunks of at most 512 bytes,
sends the chunks of a flow to one link chosen from the tenant's home socket and the
measured load, and hands read data back to the transport in per-flow order through a
reorder buffer (ROB). The block is hardened flat in ASAP7 for clk_core = 1,062.5 MHz at
SS (0.63 V, 100 C), with about 50,000 instances and 14 SRAM macros.

Everything seen at the ports and registers is specified in *DSB interface*, which is the
reference for verification. This document describes how the block is built, clocked and
laid out, and derives its sizes and margins.


Data flow
=========

A read command arrives on ``cmd_*`` at clk_cmd and waits in a four-entry FIFO that the
splitter reads at clk_link. The splitter decodes it and asks the balancer for the flow's
link. The balancer reads the flow state and the tenant's affinity in one clk_link cycle
and writes the flow state back in the next, so each single-port macro does at most one
access a cycle. The splitter then emits the command's chunks at one per clk_link cycle,
each cut at a 512-byte address boundary. Every read chunk takes a free ROB group and the
flow's next sequence tag, and goes into the chosen link's four-entry chunk queue.

The link gives the chunk its lowest free read tag, stores the group, flow, beat count and
a time stamp in its tag memory, and sends a one-beat request. Completion beats come back
on the same link, in address order within each tag. The link keeps the group and the next
beat index of every tag in flops, so each beat goes on to the crossbar without a memory
read. It reads the tag memory once, at the tag's last beat, to close the group and take a
latency sample. The crossbar writes each beat into its ROB bank. A group that is complete
and is the head of its flow can be picked, and the release picker then reads its beats at
one per clk_core cycle and sends them on ``trn_rd_*`` with the flow number in
``trn_rd_tid``.

A write command passes the splitter and balancer in the same way. For each write chunk
the splitter also pushes a route entry (link, beat count) to the write intake, which takes
``trn_wr_*`` beats in command order and fills that link's staging at one beat per
clk_core cycle. The link starts the write request once staging holds the whole chunk,
with the header beside the first beat, and frees each staging slot as its beat leaves, so
the next chunk fills in behind.

Link weights, thresholds and affinity entries are written over a 64-bit ring at
clk_ring. The ring node carries each register access into clk_link by a request and
acknowledge handshake, and the balancer carries it out between the commands' memory
accesses.


Units
=====

There is one module per file under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - domain
     - job
   * - ``dsb_crg``
     - clk_core
     - clock dividers made of clock gates, clk_ring test multiplexer, reset
       synchronizers and release sequencer, phase signals
   * - ``dsb_cmd_in``
     - clk_cmd, read at clk_link
     - command port and four-entry command FIFO
   * - ``dsb_split``
     - clk_link
     - command decode and checks, chunk emission with sequence tags, ROB group
       allocation, route entries for the write intake
   * - ``dsb_bal``
     - clk_link
     - flow state and affinity memories with their valid vectors, link choice,
       configuration registers and counters
   * - ``dsb_link`` (four)
     - clk_link
     - chunk queue, request stream, read tags, completion intake, outstanding beats
       and latency average
   * - ``dsb_wstage`` (four)
     - written at clk_core, read at clk_link
     - write staging, ``WR_STAGE_DEPTH`` x 8 beats of 512 bits, freed beat by beat
   * - ``dsb_wr_in``
     - clk_core
     - transport write stream, steering by route entries, tlast checks, discard and
       zero fill
   * - ``dsb_xbar``
     - clk_core
     - 4x4 completion crossbar, two-beat skid per link, bank arbitration
   * - ``dsb_rob``
     - clk_core
     - four banks, group table, per-flow release sequences, head marking, release
       picker and read pipeline
   * - ``dsb_rd_out``
     - clk_core
     - transport read stream with its two-entry output buffer
   * - ``dsb_ring``
     - clk_ring
     - ring node and the handshake into clk_link

Macros, clock gates, the clock multiplexer and synchronizers are reached only through the
wrappers ``dsb_sram_256x256``, ``dsb_sram_64x28``, ``dsb_sram_256x34``,
``dsb_sram_256x32``, ``dsb_clock_gate``, ``dsb_clock_mux``, ``dsb_sync`` and
``dsb_reset_sync``. Wide registers that load on an enable (staging, skid buffers, bank
registers, group table rows) get one clock gate per 512-bit beat or table row, because
ASAP7 has no enable flop.

The main signals between units are listed below. Arrays of four are packed with link 0
in the low bits.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - from, to
     - signals
     - rule
   * - cmd_in, split
     - ``cq_valid``, ``cq_data[127:0]``, back ``cq_pop``
     - at most one pop per clk_link cycle
   * - split, links
     - ``chk_valid[3:0]`` (one-hot), ``chk_write``, ``chk_flow``, ``chk_group``,
       ``chk_beats``, ``chk_last``, ``chk_addr[57:0]``, back ``lq_ready[3:0]``
     - the fields are common to the four links, ``lq_ready`` is registered
   * - split, wr_in
     - ``rt_push``, ``rt_link``, ``rt_beats``, ``rt_last``, ``rt_discard``, back
       ``rt_ready``
     - route FIFO written at clk_link and read at clk_core
   * - rob, split
     - ``gid_valid``, ``gid[6:0]``, back ``gid_take`` with ``gid_flow``, ``gid_seq``,
       ``gid_beats``, ``gid_last``
     - a free group is offered from a core register that changes only at link edges,
       and the next one is offered by the following link edge, so one read chunk can
       leave per clk_link cycle
   * - bal, rob
     - ``rq_flow[7:0]``, back ``rq_seq[7:0]``
     - ``rq_seq`` comes straight from the release-sequence flops, a clk_core to
       clk_link path
   * - links, bal
     - ``lk_out_beats``, ``lk_lat_avg``, ``lk_q_valid``, ``lk_q_write``,
       ``lk_q_flow``, ``lk_cnt_unknown``, ``lk_cnt_err``
     - a queue entry stays valid until its request's last beat leaves
   * - link, xbar
     - ``cb_valid``, ``cb_write``, ``cb_group``, ``cb_beat``, ``cb_close``,
       ``cb_err``, ``cb_data[511:0]``, back ``xb_ready``
     - link registers held for one link cycle, ``xb_ready`` is a core register that
       changes only at link edges
   * - wr_in, wstage
     - ``ws_valid``, ``ws_data[511:0]``, ``ws_zero``, back ``ws_space``
     - one ``ws_data`` bus feeds all four staging units
   * - ring, bal
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, back ``cfg_done``,
       ``cfg_rdata``, ``cfg_err``
     - seen in clk_link, ``cfg_req`` and ``cfg_done`` are one-cycle pulses, and
       ``cfg_wdata[39:32]`` is unused because no writable register is wider than
       32 bits


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 16 16

   * - clock
     - source
     - frequency
     - period
     - setup uncertainty
   * - clk_core
     - pin, from the NIC PLL
     - 1,062.5 MHz
     - 941.2 ps
     - 28.2 ps
   * - clk_link
     - clk_core / 2, clock gate
     - 531.25 MHz
     - 1,882.4 ps
     - 56.5 ps
   * - clk_cmd
     - clk_core / 4, clock gate
     - 265.625 MHz
     - 3,764.7 ps
     - 112.9 ps
   * - clk_ring
     - pin, asynchronous to all
     - 200 MHz
     - 5,000 ps
     - 150 ps
   * - clk_scan (shift mode)
     - pin ``clk_core``
     - 100 MHz
     - 10,000 ps
     - 300 ps

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps on every clock.

A two-bit counter ``cnt`` on clk_core drives the enables of two clock gates at the
clk_core root. clk_link is enabled when ``cnt[0]`` is 1 and clk_cmd when ``cnt`` is 3,
so clk_link rises at each clk_core edge where ``cnt`` goes from odd to even, and clk_cmd
where it goes from 3 to 0. Every clk_cmd rise is therefore also a clk_link and a clk_core
rise. The constraints define the generated clocks on the gate outputs with ``-edges {1 2
5}`` for clk_link and ``-edges {1 2 9}`` for clk_cmd. The edges count the rising and
falling edges of clk_core from 1, so clk_link rises on every second clk_core rise and
falls with the clk_core fall after it, and clk_cmd does the same on every fourth rise.
The gate output lags clk_core by one gate delay (about 35 ps), which the clock tree
balances.

.. list-table:: One clk_cmd period, outside reset
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - clk_core cycle
     - a
     - b
     - c
     - d
   * - ``cnt`` during the cycle
     - 0
     - 1
     - 2
     - 3
   * - clocks rising at the edge that ends the cycle
     - core
     - core, link
     - core
     - core, link, cmd
   * - ``core_ph_last``
     - 0
     - 1
     - 0
     - 1
   * - ``link_ph_cmd_last``
     - 0
     - 0
     - 1
     - 1
   * - ``phase_link`` output
     - 0
     - 1
     - 0
     - 1
   * - ``phase_cmd`` output
     - 0
     - 0
     - 0
     - 1

``core_ph_last`` tells core logic that the current cycle ends with a clk_link edge.
``link_ph_cmd_last`` is driven from ``cnt[1]``, is read in the clk_link domain and stays
stable for a whole link cycle. It tells link logic that the current link cycle ends with
a clk_cmd edge. The top outputs ``phase_link`` and ``phase_cmd`` are registered copies of
the same information for the controllers and queue managers.

All paths among clk_core, clk_link and clk_cmd are timed as synchronous, with no
multicycle path, so a crossing path has one clk_core period. We keep every crossing
correct by one rule. A register in the faster domain that the slower domain reads changes
only at an edge of the slower clock, and the faster domain acts on a slower signal once
per slow cycle. Between clk_core and clk_link this means:

- A core register read by link logic is written only in a cycle with ``core_ph_last``
  at 1, so it changes at a link edge and stays put for the whole link cycle.
- Core logic samples a link signal in the first core cycle after a link edge
  (``core_ph_last`` at 0), and acts on it once.

Between clk_link and clk_cmd the same holds with ``link_ph_cmd_last``. As an example, the
ROB offers a free group in ``gid_valid`` and ``gid`` from core registers written only
when ``core_ph_last`` is 1. The splitter answers with ``gid_take``, a link pulse that
lasts one link cycle, and the ROB takes it once, in the first core cycle of that link
cycle.

clk_ring is asynchronous to all other clocks. Only the ring handshake and the reset
synchronizers cross it. It passes ``dsb_clock_mux``, which selects clk_core in test
mode.


Resets and release sequence
===========================

``rst_n`` resets the clk_core, clk_link and clk_cmd domains. Each domain has a
``dsb_reset_sync`` whose flops are cleared asynchronously by ``rst_n`` and whose output is
that domain's synchronous reset (``rst_core_n``, ``rst_link_n``, ``rst_cmd_n``). Every
valid and ready output is gated with its domain's reset, so all ports close together as
soon as ``rst_n`` falls, before any clock edge. Elsewhere the RTL uses synchronous resets
only, because ASAP7 scan flops have no asynchronous reset. The reset synchronizers stay
off the scan chains.

While the block is in reset, both divider gates are forced to pass every clk_core pulse
and ``cnt`` is held at 0. All three domains therefore clock at the clk_core rate in reset.
The release runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - when
     - what happens
   * - ``rst_n`` falls
     - every domain reset falls at once, all valid and ready outputs fall, the divider
       gates pass every pulse, ``cnt`` is held at 0, ``phase_link`` and ``phase_cmd``
       are high from the next edge
   * - 2 clk_core edges after ``rst_n`` rises
     - the sequencer's own synchronizer releases and the sequencer starts counting
   * - 32 clk_core cycles later
     - the sequencer releases the inputs of the three domain synchronizers, which
       pass it on after their two stages
   * - the release edge, 35 or 36 clk_core edges after ``rst_n`` rises
     - ``rst_core_n``, ``rst_link_n`` and ``rst_cmd_n`` rise after the same edge,
       ``cnt`` starts from 0, ``phase_link`` and ``phase_cmd`` read 0, 1, 0, 1 and
       0, 0, 0, 1 from the next cycle, the first clk_link rise follows 2 clk_core
       cycles later and the first clk_cmd rise 4 cycles later

The release edge therefore falls 35 or 36 clk_core edges after ``rst_n`` rises, within
the 34 to 38 that *DSB interface* allows. The spread of one edge comes from the first
synchronizer, which may take the asynchronous rise at either of two edges.

A divider with a free-running counter would be simpler, but we force the enables and hold
the counter for three reasons. A counter without a reset stays unknown in four-state
simulation (X + 1 is X), so the divided clocks and everything behind them would never
become known. With the enables forced, every domain gets an edge in every clk_core cycle
of the reset, so the synchronous resets act in each domain at once. An ``rst_n`` of the
minimum 8 clk_core cycles gives the clk_cmd domain 8 edges instead of the 2 it would get
at its own rate. And the release is on one edge with a known phase, so every domain comes
out of reset together and the crossing rule holds from the first cycle.

Note that in reset the clk_link and clk_cmd domains clock at 941 ps although they are
timed at 1,882 ps and 3,765 ps. This is harmless, because every register that matters
holds its reset value, the reset nets are static from the moment they fall, and registers
without a reset only carry data that no valid bit points to. The 32 held cycles add as many
edges in every domain after ``rst_n`` rises, so an ``rst_n`` of minimum length still
clears every pipeline, and the reset nets have long settled by the release edge.

``rst_ring_n`` resets the ring node alone through its own synchronizer on the ring clock
(the multiplexer output). The ring handshake has two sides, and each side is reset only
when both resets are asserted, so that ``rst_n`` alone leaves a ring access in flight
intact and ``rst_ring_n`` alone leaves the clk_link side intact. *DSB interface* gives
what each reset alone does at the ports, its minimum length and the first cycle after it.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mode
     - clocks
     - settings
   * - ``func``
     - clk_core, clk_link, clk_cmd, clk_ring
     - ``test_mode`` and ``scan_en`` held at 0 by case analysis
   * - ``shift``
     - clk_scan at 10 ns on the ``clk_core`` pin, reaching every register
     - ``test_mode`` and ``scan_en`` at 1, divider gates pass every pulse, the ring
       multiplexer selects clk_core

In shift mode ``test_mode`` drives the test enable of the two divider gates and the select
of the ring multiplexer, and ``scan_en`` drives the test enable of every data clock gate,
so there is one test clock. ``test_mode`` changes only while ``rst_n`` is low, so every
return to functional mode ends with the release sequence and a known divider phase.

Scan chains
-----------

The 51,463 scan flops are stitched in layout into eight chains of 6,432 or 6,433 flops, so
a load takes 6,433 shifts (64.3 us at 100 MHz). The reset synchronizers stay off the
chains. Each clock domain is walked along one Hilbert curve over the core, and the walks
are joined in the order clk_cmd (645 flops), clk_core (31,921), clk_link (18,737) and
clk_ring (160), the second and fourth backwards. The joined walk is then cut into eight
equal parts. Flops that are close along a Hilbert curve are close on the die, so each
chain keeps to one part of the core, and since the walks run in turn forwards and
backwards, each pair of walks meets near one corner. A chain passes from one clock tree
to another only where two walks meet. That happens three times, so three chains carry a
lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 17 17

   * - chain
     - clock trees in shift order
     - flops
     - ``scan_in`` on
     - ``scan_out`` on
   * - 0
     - clk_cmd, lockup latch, clk_core
     - 6,432
     - clk_cmd
     - clk_core
   * - 1 to 4
     - clk_core
     - 6,433 each
     - clk_core
     - clk_core
   * - 5
     - clk_core, lockup latch, clk_link
     - 6,433
     - clk_core
     - clk_link
   * - 6
     - clk_link
     - 6,433
     - clk_link
     - clk_link
   * - 7
     - clk_link, lockup latch, clk_ring
     - 6,433
     - clk_link
     - clk_ring

A lockup latch (``scan_lockup_N``, a DLLx1) is transparent while its clock is low and is
clocked from the clock net of the flop before it. It takes that flop's bit at the falling
edge, so the next tree captures it half a test cycle (5 ns) after it was launched, whatever
the skew between the two trees. The latch adds no shift cycle. In functional mode the same
path has half a clk_core cycle (470 ps), and it is blocked by ``scan_en`` at 0 in sign-off.

The domain order keeps clk_ring at the end of the last chain, after clk_link. The only
crossings into and out of clk_ring are therefore clk_link paths, which the functional
constraints already bound as ring crossings, and no chain starts on the ring tree, which
ran about 120 ps behind the other registers in shift mode on r14, before its multiplexer
input was moved up the tree, and would miss hold from its ``scan_in``. No segment ends on the first stage of a synchronizer, since a lockup latch or
a port would then load it. The constraints time each ``scan_in`` on the clock of its
chain's first flop and each ``scan_out`` on that of its last.

Once the clock tree is built, each segment between two latches is taken again in order of
its clock leaves, keeping its first and last flop, and each latch moves onto the leaf of
the flop before it.

In shift the one test clock reaches the clk_link registers through the divider gate and
the ring registers through the ring clock multiplexer, so paths that the functional
constraints keep apart are timed for hold there. The functional ports count from the mean
register arrival with a minimum delay of 0, as sign-off's budget rules ask, and the ring
inputs are asynchronous. The link inputs into the later clk_link registers then fall
under the shift hold margin (448 register inputs on r31, 1,617 on r38), and the flow pads
them, although with ``scan_en`` high no functional input is captured. The scan shift
test changes every functional input at random in each shift cycle while it checks every
chain bit by bit. Taking all functional ports as asynchronous in shift put an exception
on each of 5,700 ports and made sign-off's audit of the shift constraints over four
times as long, and half-cycle budgets break the rule of a minimum delay of at most 0, so
neither is used.

Once the routed design is repaired, the flow times shift mode at SS and FF on the
extracted wires, each corner in a session of its own, and puts a chain of ``BUFx2`` cells
before each register or SRAM input under 8 ps of hold slack, one for each 8 ps missed,
unless its functional setup slack cannot pay 25 ps for each cell and 20 ps besides. The chains are dont_touch and
routed at once. Sign-off's setup at SS then judges the padded paths.

Last, the flow times hold at FF in each mode by the kit's extraction in OpenROAD, as
sign-off does, since the router's extraction reads up to 14 ps more hold slack there
(runs/sram_hold.rst). Each register or SRAM input under 3 ps gets the same kind of
``BUFx2`` chain under the same setup rule, in two rounds. Paths from and to ports are
left to the router's repair.

Scan enable tree
----------------

``scan_en`` is constant in both signed-off modes and only has to settle within a test
cycle, so its tree is built for the slow corner's slew and load limits alone and is not
timed. It drives 51,463 scan flop SE pins of about 1.05 fF and 737 clock gate SE pins of
0.41 fF, about 54.5 pF in all. The copies of the clk_core data gates, made when the clock
tree is built, join the leaf nearest them, which adds a few of those 0.41 fF pins to a
leaf. Liberty allows 320 ps of slew at every SE and buffer input
at SS. A BUFx24 reaches that at about 470 fF, and its output slew grows by 0.68 ps per fF,
while the placement estimate prices wire at about 32 ohm and 0.17 fF per um. The tree is
therefore built from BUFx24 cells in five kinds of stage. Routed and extracted, its wires
cost about three times the estimate's resistance, vias included (run r27: a 73 um hop
between region buffers read 476 ps at its end, and leaves of 130 pins 300 to 307 ps), so
the stages are sized for that:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - stage
     - loads and placement
     - buffers (r29)
     - worst load (r29)
   * - leaf
     - at most 100 SE pins within 32 um, at their centroid
     - 548
     - 127.3 fF
   * - branch
     - at most 8 leaf buffers within 40 um, at their centroid
     - 84
     -
   * - region
     - the branches of one of 5 x 4 regions of the core (about 64 x 67 um), at their
       centroid, and the region buffers below it in the tree
     - 18
     -
   * - hop
     - repeaters along any hop of the stages above the leaves that is longer than 45 um
     - 24
     -
   * - root
     - beside the ``scan_en`` pin
     - 1
     -

The region buffers and the root are joined by a minimum spanning tree grown from the root,
in which each hop takes one of its two L-shaped ways that is clear of the macros' 3 um
keep-outs; a hop with no clear way would cost more than any clear one and is reported.
Chaining each row from east to west instead (run r28) crossed the two middle macro
columns, whose wire the router took 217 to 330 um round them, and its end read 424 ps. A
buffer whose point falls on a macro goes to the nearest edge of the macro's keep-out that
is clear of the others. On r29's placement the estimate's worst SE slew is 181.7 ps, and
the tree is up to 28 buffers deep from the pin, well inside the 10 ns test cycle. Its
buffers and nets are marked dont_touch, so later repair leaves them. The clock tree
builder moves the data clock gates, some by over 100 um, so once it has run each gate's SE
pin moves onto the nearest leaf.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 12 8 12 18

   * - memory
     - macro
     - size (um)
     - area (um2)
     - count
     - clock
     - owner
   * - reorder data
     - fakeram7_256x256
     - 33.25 x 84.00
     - 2,793.0
     - 8
     - clk_core
     - ``dsb_rob``
   * - read tags
     - fakeram7_64x28
     - 14.63 x 6.00
     - 87.8
     - 4
     - clk_link
     - ``dsb_link``
   * - flow state
     - fakeram7_256x34
     - 8.93 x 42.00
     - 375.1
     - 1
     - clk_link
     - ``dsb_bal``
   * - tenant affinity
     - fakeram7_256x32
     - 8.36 x 42.00
     - 351.1
     - 1
     - clk_link
     - ``dsb_bal``

The sizes are those of the platform's LEF files. Every macro has all its signal pins on
one side edge (on M4) and none on its top and bottom edges. Each wrapper gives a one-cycle
synchronous read, and a write replaces the word. We keep our own behavioural model of each
macro type for simulation, because the fakeram7_64x28 model ships as an empty stub and
the shipped models OR a write into the old word.

The flow-state and affinity macros are never reset. Each has a 256-bit valid vector in
flops that ``rst_n`` clears, so an invalid flow reads as idle with sequence 0 and an
invalid affinity entry reads as the default entry. The word layouts of the 34-, 32- and
28-bit memories are in *DSB interface*.

The reorder data are four banks of 256 rows x 512 bits, each bank two macros side by
side with the low 256 bits in the first. The 1,024 slots form 128 groups of eight beats,
one group per read chunk. Beat b of group g lies in bank (g + b) mod 4, row 2g + b div 4.
Group 5, for example, keeps beats 0 to 3 in row 10 of banks 1, 2, 3 and 0, and beats 4
to 7 in row 11 of the same banks. The release read of a chunk therefore visits each bank
at most once in four cycles, and consecutive groups start in different banks.

The macros have typical timing only (0.7 V, 25 C). Their Liberty gives 218 ps from clock
to read data and 50 ps of setup and hold on every input. Every figure below that runs
through a macro is an estimate, and sign-off derates those instances by 10%.


Unit timing
===========

Splitter and balancer
---------------------

The splitter has a lookup stage and an emit stage. A command popped from the command
FIFO is checked and measured in the lookup stage while the balancer reads its tenant's
affinity. It moves to the emit stage as the balancer reads its flow state, waits there
one clk_link cycle for the link choice and the write-back, and then sends its chunks to
that link. Read chunks leave one per clk_link cycle, so a read command of n >= 2 chunks
holds the emit stage for n + 1 clk_link cycles, and single-chunk commands pass at one
every two clk_link cycles, the rate of the command port. Write chunks leave at most every
second clk_link cycle, because each route push has to show in ``rt_ready`` before the
next. An 8-beat write chunk takes four clk_link cycles on the transport anyway. In the
workload the link queues set the pace, not the splitter.

The ROB offers a free group from a clk_core register that changes at every clk_link
edge, and a take in a link cycle takes the group offered at that cycle's start. The ROB
sees the take only in the next clk_core cycle, so its next offer also leaves out the
group that it offered before. ``lq_ready`` does not yet show a chunk sent in the previous
link cycle, so the splitter then also wants room for it in the queue entries that it
sees on ``lk_q_valid``. With these two rules, read chunks need no empty cycle between
them.

Ring accesses to the affinity memory use any clk_link cycle that is not a command's
affinity read. A ring read of the flow state goes ahead of a command that waits for its
flow-state read, and each such read holds the splitter for one cycle.

Reorder buffer
--------------

A group is eligible once all its beats are written and it is its flow's head. The picker
is round robin in two levels, over eight blocks of sixteen groups, and takes one eligible
group in a clk_core cycle in which the release read is idle or reads its last beat, so
the beats of successive chunks leave without a gap. The flow's release sequence advances
in the cycle after the pick, before the chunk's beats leave. From then on the balancer
sees the chunk as released. Its data are already in the ROB and leave ahead of anything
later of the flow, so the flow may move.

Completion intake
-----------------

Each link's completion port has a pin register, a skid entry behind it and a register
toward the crossbar (``cb_*``), which holds its beat while ``xb_ready`` is low. The
crossbar has a two-beat skid per link in front of the banks, and the release read wins a
bank. ``lnkN_cpl_ready`` falls while the register toward the crossbar will hold its beat
into the next link cycle. A one-cycle collision of a link's skid head with the release
read therefore costs the host one clk_link cycle. At the full read rate of four links in
the workload, about 19% of the cycles on each link are refused this way. A third skid
beat per link would bring that to about 3%, for about 2,100 flops. We do not build it,
because the read target is met without it.

A beat past a tag's expected count is dropped in the link. It makes no transfer to the
crossbar, or, when it carries ``cpl_last`` or ``cpl_err``, a transfer that closes the
group with the error flag and writes nothing.

Ring node
---------

The ring node checks a request against the register map in the cycle in which it is
sampled, and sends ERROR or BUSY one clk_ring cycle later, like a passing message. It
holds an accepted access and hands it to clk_link by a four-phase request and acknowledge
through two-flop synchronizers. The balancer carries the access out. It checks the
address again and answers ``cfg_err`` for an invalid address or a write to a read-only
register, and the node then sends ERROR. The answer leaves in the first free
``ring_out`` slot once the handshake is idle again. With the ring idle, a WRITE or READ
is answered about 9 to 11 clk_ring cycles after it was sampled.

The handshake flops on each side are cleared only when both resets are asserted. Under
``rst_n`` alone the clk_link side clears its wait for the balancer but keeps its
acknowledge. An access that the balancer lost in its reset therefore starts again after
the release, on the reset registers, and one that it had finished still returns its
answer, although the reset clears what a write wrote. After ``rst_ring_n`` alone the node
answers BUSY until the clk_link side has finished any access that was under way.


Rates and sizes
===============

Write rate
----------

One beat is 64 bytes, so the transport at one beat per clk_core cycle carries
64 B x 1,062.5 MHz = 68.0 GB/s, and one link at one beat per clk_link cycle carries
64 B x 531.25 MHz = 34.0 GB/s. The balancer picks one link per command, and a flow keeps
its link while anything of it is outstanding. So a write command of several chunks goes
out on one link, and it can never move faster than 34.0 GB/s.

To reach the transport rate, writes must be spread over the links in commands of at most
``WR_STAGE_DEPTH`` chunks, so that each command fits in its link's staging. Take depth 1,
512-byte commands and four links in turn. A link's staging fills in 8 clk_core cycles. The
request starts s cycles later (the crossing into clk_link and the request register, a few
cycles set by the RTL) and its 8 beats leave in 16 cycles. The link is free again after
8 + s + 16 cycles, and the intake comes back to it after 4 x 8 = 32 cycles, so the
transport never waits while s is at most 8. With three links in turn the intake returns
after 24 cycles, and since slots are freed beat by beat, the next fill still keeps behind
the drain while s is at most about 8. Two links are not enough, because together they
drain exactly one beat per clk_core cycle and every chunk adds its wait s. We measure with
four.

Commands arrive at most one per clk_cmd cycle, and 68.0 GB/s / 265.625 MHz = 256 bytes.
So the transport rate also needs commands of 256 bytes or more on average, in either
direction. The splitter emits read chunks at one per clk_link cycle and write chunks at
one every second clk_link cycle, which needs 128 bytes a read chunk and 256 bytes a
write chunk on average, no more than the command port already needs.

A 4 KB write is eight chunks on one link, and its data arrive on the transport in command
order, so the intake waits for that link until the command's last chunk is whole in
staging. The next command can then fill another link. With s as above and successive
commands on different links, we expect for one 4 KB command:

- At depth 1 each chunk becomes whole only after the previous one has left, so a chunk
  takes about 16 + s cycles and the command holds the transport for about
  8 + 7 x (16 + s) cycles, 141 cycles for s = 3, or 64 beats / 141 cycles x 68.0 GB/s
  = 31 GB/s.
- At depth 2 the next chunk is whole before the previous one ends, so the link sends
  without gaps and the transport is free once 48 beats have left, after about
  8 + s + 96 = 107 cycles, or 41 GB/s.

These are estimates. The workload run prints the measured figure as
``wr_4k_gbytes_per_s``, for information only, and at depth 1 it measures 26.88 GB/s, below
the estimate. The 68.0 GB/s write target is measured with commands of at most
``WR_STAGE_DEPTH`` chunks spread over the four links, and the workload run gives
68.00 GB/s for it.

Read rate and ROB bandwidth
---------------------------

A read flow also keeps its link, so one flow returns at most 34.0 GB/s and the read target
needs flows on at least two links. Each bank does one access per clk_core cycle, four
accesses a cycle in all. At 68.0 GB/s in and out, the ROB does on average one write (a
completion beat) and one release read per cycle, half of what the banks can do. When all
four links deliver at their full rate together, the demand is two writes and one read a
cycle, three quarters of the banks. The release read wins a bank, and a completion beat
that loses waits in its link's two-beat skid, at the cost described under Completion
intake. The workload run gives 68.00 GB/s of reads, with a few reads issued ahead of the
writes, since a write that waits for its data holds the reads behind it on its link.

The 128 groups hold 128 x 512 B = 64 KB of read data in flight. At 68.0 GB/s that covers
65,536 B / 68.0 GB/s = 0.96 us from a read's issue to its release, with 512-byte chunks.
Shorter chunks still take a whole group each, so with 64-byte reads the ROB covers only
8 KB, or 120 ns. One link's 64 tags cover 64 x 512 B = 32 KB, which at 34.0 GB/s is the
same 0.96 us. Two busy links can thus hold all 128 groups between them.

Completion latency
------------------

The latency is counted from the clk_link edge E0 that takes a chunk's last completion beat
at the pin to the clk_core edge at which the chunk's first beat transfers on ``trn_rd``,
with no other traffic and ``trn_rd_tready`` high. The limit is 10 clk_core cycles. The
pipeline is built for the following steps, each on one clk_core edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - step
   * - E0
     - the last beat enters the link's pin register
   * - E0 + 2
     - the link presents it to the crossbar at the next link edge
   * - E0 + 3
     - the crossbar takes it into the link's skid, in the first core cycle after the
       link edge
   * - E0 + 4
     - the beat is written into its bank, and the group is marked complete
   * - E0 + 5
     - the picker takes the group (the release check and head advance close in this
       one cycle)
   * - E0 + 6
     - the bank read of the chunk's first beat
   * - E0 + 7
     - the macro output enters the output queue
   * - E0 + 8
     - the output buffer loads, and ``trn_rd_tvalid`` is high after this edge
   * - E0 + 9
     - the first beat transfers

That gives 9 cycles, one inside the limit, and the latency run measures 9 as its maximum,
also for two back-to-back reads of one flow whose completions cross. A bank conflict on
the last beat's write or on the first beat's read costs one cycle, and with other traffic
the chunk may also wait for the picker, but neither happens without contention. The two
steps through the macros (E0 + 4 and E0 + 6 to E0 + 7) rest on the typical-only macro
timing, so their margins are estimates.

Groups, tags and sequence numbers
---------------------------------

The ROB has 1,024 slots of 512 bits, one group of eight beats per read chunk, so there are
1,024 / 8 = 128 groups and a group number has 7 bits. Each link has 64 read tags (6 bits),
enough for 0.96 us at one link's rate as shown above. Four links have 256 tags, but at
most 128 chunks can be in flight, because each holds a group.

Sequence tags count read chunks only and have 8 bits. A flow's outstanding read chunks
number at most 128, one per group, so the difference between the flow's next sequence and
its release sequence stays below 256 and is zero only when nothing is outstanding. With
7 bits, 128 outstanding chunks would read as none. Eight bits also keep the successor
search for (flow, sequence + 1) unique.

One case still wraps. A command of 256 chunks (a 128 KB read at 512-byte alignment) adds
256 to the flow's next sequence at its lookup, which is 0 mod 256. While the splitter
still holds such a command, the sequence compare would call the flow idle, so a read held
in the splitter with chunks left to emit counts as outstanding too.

Time stamps and loads
---------------------

The latency time unit is 8 clk_link cycles, 8 x 1.882 ns = 15.06 ns. A 10-bit stamp wraps
after 1,024 units, 15.42 us, and a sample saturates at 1,023 units, 15.41 us. A sample is
exact below 1,024 units. A wrap count per tag, 2 bits in flops, tells one wrap of the
stamp counter from two or more, so a longer latency saturates instead of reading as a
short one.

The average is kept as ``lat_acc`` <= ``lat_acc`` - (``lat_acc`` >> 3) + sample. With a
steady sample s it settles at 8s, at most 8 x 1,023 = 8,184, which fits 13 bits, and
``lat_avg`` = ``lat_acc[12:3]`` is about s. While a link has no read tag in use,
``lat_acc`` decays by an eighth (at least 1) every 256 clk_link cycles, 481.9 ns. From the
maximum it halves in 6 steps (2.9 us) and reaches 0 in 64 steps (31 us).

A load is LINK_WEIGHT x ``out_beats`` + LAT_WEIGHT x ``lat_avg``. The outstanding beats
of a link are at most 64 tags x 8 = 512 read beats plus four queue entries of 8 beats,
under 2,048, so 11 bits hold them. The largest load is 255 x 2,047 + 255 x 1,023 =
782,850, under 2^20, so a load has 20 bits and compares directly with the 24-bit spill
threshold.


Floorplan
=========

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - item
     - arithmetic
     - area (um2)
   * - eight 256x256 macros
     - 8 x 2,793.0
     - 22,344
   * - one 256x34 and one 256x32 macro
     - 375.1 + 351.1
     - 726
   * - four 64x28 macros
     - 4 x 87.8
     - 351
   * - macros together
     -
     - 23,421
   * - scan flops (SDFHx1, 0.3645 um2)
     - 36,000 x 0.3645
     - 13,100
   * - other cells with clock gating (about 0.13 um2 each)
     - 16,000 x 0.13
     - 2,100
   * - hold buffers after layout (HB1xp67, 0.058 um2)
     - 12,000 x 0.058
     - 700
   * - clock tree, upsizing and repair, about 16% of the cells
     -
     - 2,600
   * - cells together
     -
     - 18,500
   * - core at 53% utilization
     - (23,421 + 18,500) / 0.53
     - 79,100

The cell counts are the plan's estimates. Of the 36,000 flops, 4 x 8 x 512 = 16,384 are
write staging at depth 1. Without clock gating the load multiplexers would bring the
cells to about 72,000. Utilization counts macros and cells against the core area. At
1.2:1 the core is sqrt(79,100 x 1.2) = 308 um wide and 79,100 / 308 = 257 um tall.

A count of the registers that the interface already fixes comes out higher than the
plan's 36,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 60 22 18

   * - registers
     - arithmetic
     - flops
   * - write staging at depth 1
     - 4 x 8 x 512
     - 16,384
   * - link request buffers, two entries of 581 bits
     - 4 x 2 x 581
     - 4,648
   * - completion pin registers and skid entries, 520 bits
     - 4 x 2 x 520
     - 4,160
   * - link-to-crossbar registers and two-beat crossbar skids, 526 bits
     - 4 x 3 x 526
     - 6,312
   * - bank write and read registers
     - 4 x (526 + 512)
     - 4,152
   * - transport write pin register and skid, read register and output buffer
     - 2 x 514 + 3 x 522
     - 2,594
   * - group table and release sequences
     - 128 x 32 + 256 x 8
     - 6,144
   * - per-tag group, beat index, wrap count and free bit
     - 4 x 64 x 13
     - 3,328
   * - valid vectors, command pin register and FIFO
     - 512 + 129 + 4 x 128
     - 1,153
   * - total, before control logic
     -
     - 48,875

About 49,000 flops would make the cells about 24,000 um2 and the core about 89,500 um2
(328 x 273 um), close to the depth-2 figure below. We start from the plan's outline and
let the first synthesis decide. The outline is fixed at RTL freeze.

Depth 2 doubles the staging. It adds 16,384 flops, 16,384 x 0.3645 = 6,000 um2, so the
core becomes (23,421 + 24,500) / 0.53 = 90,400 um2, about 329 x 274 um. That is the
largest single move in size, and we set ``WR_STAGE_DEPTH`` after the first synthesis.

Regions
-------

The floorplan follows the data flow. Transport data enter and leave on the west, links on
the north and south, and commands, ring and clocks on the east, while the reorder macros
sit in the middle, between the links that write them and the transport that drains them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - region
     - size (um)
     - contents
   * - west band
     - 50 x 257
     - transport input and output registers in a column at the pins, write steering,
       last stages of the read pipeline, group table, release sequences and picker
   * - centre
     - 208 x 168
     - eight reorder macros in two abutted rows of four, with each bank's write and
       read registers in the channel between its two macros
   * - north band
     - 308 x 44, sharing its corners with the west and east bands
     - link 0 in the west half and link 1 in the east half, each with staging, request
       and completion registers and its tag macro, staging spreading into the corners
   * - south band
     - 308 x 44, in the same way
     - links 2 and 3 in the same way
   * - east band
     - 50 x 257
     - command FIFO, splitter, balancer with the flow-state and affinity macros, ring
       node, clock and reset unit, clk_core and clk_ring pins at mid-height

In each macro row the two macros of a bank face each other across a channel of about
25 um, the left one flipped (MY) and the right one in R0, so both pin edges face the
channel. The two banks of a row stand back to back, where neither macro has pins. A row
is 4 x 33.25 + 2 x 25 = 183 um wide, which leaves 25 um of the centre's 208 um to the
bands, and the two rows are 2 x 84 = 168 um tall, which leaves 257 - 168 = 89 um for the
north and south bands. The macros' top and bottom edges have no pins, so the rows abut.
A macro goes flush with a core edge or keeps at least 14 um of rows beside it, for tap
cells. The crossbar's skid buffers sit at the inner edge of each link band, next to the
banks they write.

A link band gives each of its two links about 154 x 44 = 6,800 um2. At depth 1 a link
holds 4,096 staging flops and about 4,600 others (the request buffer, the completion pin
register and skid entry, the crossbar registers and skid, and the per-tag flops). That is
8,700 x 0.3645 = 3,170 um2 of flops, about 3,800 um2 with logic, or 56% of its share.
Depth 2 adds 1,500 um2 and takes it to 78%, so the staging spreads into the corners of
the east and west bands.

Pins
----

Pins on the west and east edges are on M4 and pins on the north and south edges on M5,
both with a 48 nm track pitch. We plan at most one pin every second track (96 nm).

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 14 14 14

   * - edge
     - ports
     - pins
     - length (um)
     - tracks
     - length used at 96 nm
   * - west
     - ``trn_rd_*`` (524), ``trn_wr_*`` (515)
     - 1,039
     - 257
     - 5,354
     - 100 um (39%)
   * - north
     - ``lnk0_*``, ``lnk1_*`` (1,105 each)
     - 2,210
     - 308
     - 6,417
     - 212 um (69%)
   * - south
     - ``lnk2_*``, ``lnk3_*`` (1,105 each)
     - 2,210
     - 308
     - 6,417
     - 212 um (69%)
   * - east
     - ``cmd_*`` (130), ``ring_*`` (130), clocks, resets, test ports and phase outputs
       (24)
     - 284
     - 257
     - 5,354
     - 27 um (11%)

A link has 583 request pins (valid, ready, 68 header bits, 512 data bits, last) and 522
completion pins (valid, ready, 6 tag bits, 512 data bits, last, error). The north and
south edges are the tight ones. Each link gets half an edge, 154 um for 1,105 pins, one
pin every 139 nm or about three tracks.


Power grid
==========

The standard cells get VDD and VSS rails on M1 and M2 along the rows. Vertical straps on M5
and M7 and horizontal straps on M6 carry the supply across the block, and horizontal M8
straps are the supply pins that the chip's grid drops onto. M7 is there because M6 and M8
are both horizontal, so M8 pins would meet M6 only where they overlap. The macros' supply
stripes are on M4 and are reached by the M5 straps that cross them.

The limit is a static drop of 3% per rail, 0.03 x 0.63 V = 18.9 mV on VDD and the same on
VSS, judged with the feed points at the M8 pins. For the IR run each 256x256 macro draws
4 mW and each other macro 0.5 mW, 8 x 4 + 6 x 0.5 = 35 mW in all, or 35 mW / 0.63 V =
56 mA. Of that, 51 mA is drawn by the eight reorder macros in the centre, whose M4 stripes
are reached only through the M5 straps that cross them, so we expect the largest drop
there. The cells' share comes from the activity of the workload run. The chip's grid above
the M8 pins has its own share of the drop, which adds to ours at the chip level.


Clock tree
==========

clk_core enters at mid-height on the east edge, and the tree builder lays the tree from
there. The two divider gates stand beside the pin and are kept there as SLVT
``ICGx5p33DC`` cells, so clk_link and clk_cmd start one gate delay after clk_core and
their trees are balanced to it. Most registers sit behind a data clock gate, one for each
512-bit register or table row in the RTL. In layout each data gate is copied so that
every copy clocks a compact group of at most 32 registers: the gate's registers are
halved along the longer side of their spread until each group is small enough, and each
group gets a copy at its centre, on the same clock, enable and test enable. The builder
hangs the copies on the tree like registers with a short subtree of their own. The
wrappers instantiate RVT ``ICGx1`` gates, and the tree builder sizes them and the copies
in LVT or SLVT, with buffers from ``BUFx4`` up. The builder moves gates, copies too,
towards the root, so once the tree is built it is evened out by skew alone, to 40 ps
on estimated wires, before the timing repair.

The builder prices every net by the kit's extraction rules, for the layers on which each
net will be routed, and so does the repair after global routing. The nets above the leaves
are routed on M5 to M7 with double width and spacing. The leaf nets are routed on the
signal layers.

The SRAM clock pins are taken off the tree during the build and hung on a ``BUFx12f`` of
their own fed from the input of the leaf buffer, on the SRAM's own clock and outside every
data gate, whose register stands nearest the pin; where the pin is more than 25 um
from that leaf, the buffer stands on the way to it, 25 um short, which keeps the pin's
clock slew under the 60 ps limit at TT. clk_ring has its own small tree behind the test
multiplexer, whose clk_core input is taken from the tree net that lands the ring
registers on the mean clk_core arrival, so in shift the ring node is clocked with
everything else. The farthest registers, in the west corners, are about 308 + 128 =
436 um of Manhattan distance from the root.

Insertion budget
----------------

The insertion delay of a register is split into four segments along its clock path: the
top tree from the pin to the output of the buffer that drives the data gate (to the input
of the leaf buffer for a register without a data gate), the data gate with the wire to
it, the gate's subtree down to the input of the leaf buffer, and the leaf buffer with
its net. ``make check-clock-tree`` prints the four for the latest register of each clock.
At SS a tree stage takes 25 to 45 ps with its wire, so six stages fill the top tree.
The divided trees are balanced to clk_core, so they have the same budget; their target of
420 ps is the ceiling that the requirements set, and every ps that clk_link or clk_cmd
comes later than clk_core is skew on the crossing paths.

.. list-table:: Insertion budget at SS, ps
   :header-rows: 1

   * - segment
     - clk_core
     - clk_link and clk_cmd
   * - top tree, divider gate included
     - 250
     - 250
   * - data gate
     - 35
     - 35
   * - gate subtree
     - 15
     - 15
   * - leaf
     - 50
     - 50
   * - total
     - 350
     - 350

On run r31, before the copies, the latest clk_core register took 196.7 + 30.9 + 107.8 +
49.8 = 385.2 ps: its crossbar entry gate sat near the middle of the core, moved there by
the builder, and its subtree of four stages crossed 100 um back to the register. With 32
registers a copy, a gate drives its group through one leaf at most, and the builder
balances everything else to that shorter path.

On run r49, the flow of release 1.1 on r31's placement, routed and extracted by the
router, ``make check-clock-tree`` reads at SS:

.. list-table:: Insertion by segment, r49, SS, ps
   :header-rows: 1

   * - clock
     - top tree
     - data gate
     - gate subtree
     - leaf
     - total
   * - clk_core (``u_link1.u_wstage.g_slot[7].data_q[174]``)
     - 261.4
     - 27.7
     - 41.2
     - 43.1
     - 373.4
   * - clk_link (``u_link2.skid_data[229]``)
     - 230.9
     - 26.9
     - 75.2
     - 56.7
     - 389.7
   * - clk_cmd (``u_cmd_in.g_entry[1].data[20]``)
     - 266.1
     - 25.6
     - 4.1
     - 46.1
     - 341.8

clk_core is still 23.4 ps over its target, and the top tree is the segment over its
budget. On the global routes the same tree read 349.7 ps. The builder lays the trunk as a
balanced tree from a ``BUFx8`` root 115 um inside the pin, which takes 77 ps, and the
latest path runs seven stages over about 1.6 times the Manhattan distance from the pin to
its register. All
skews meet 80 ps at SS and FF (the largest, 79.1 ps, is a clk_link hold pair at SS).

Skew
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - target
     - value
     - where measured
   * - insertion delay, clk_core
     - 350 ps
     - ``make check-clock-tree``, SS
   * - insertion delay, clk_link and clk_cmd through the divider
     - 420 ps
     - ``make check-clock-tree``, SS
   * - skew within each clock
     - 80 ps
     - ``make check-clock-tree``, setup pairs at SS, hold pairs at SS and FF
   * - skew between clk_core, clk_link and clk_cmd on crossing paths
     - 80 ps
     - ``make check-clock-tree``, the three clocks merged

Because the divided trees are balanced to clk_core, a register on a crossing path sees
the same arrival within the 80 ps limit. Hold at coincident edges is repaired against the
measured offset between the trees. The launch and capture clock paths of such a crossing
part at the clk_core pin, because the divider gates hang there, so no common path is taken
back from the 5% derates, and these crossings carry the most hold padding (on r31, 16,954
of 35,623 hold buffers, most of them into the crossbar). The reorder macros' clock pins are
balanced with the flops around them, which is an estimate until the macros have more than
a typical model.

Without the evening out (run r42), a clk_link skid gate copy stood 90 um from its
registers, where the builder had moved it, and clk_link hold skew rose to 109 ps at SS.
Kept at their groups while the tree was built (run r43), the gates came out later on
every clock, and leaving the clk_link and clk_cmd gates uncopied (run r45) gave 107 ps
of clk_link hold skew and 395.6 ps of clk_core insertion.

Port budgets
============

The budgets count from the mean clock arrival at the port registers, so insertion delay
does not enter. The delay below is what the outside uses. The block keeps the rest of the
period less the setup uncertainty. Minimum input and output delays are 0, so every input
register needs its hold time plus 8 ps from its pin, which the pin wire and the hold
repair give.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 18 14 18

   * - ports
     - edge
     - clock
     - period
     - outside delay
     - uncertainty
     - left inside
   * - ``trn_*``
     - west
     - clk_core
     - 941 ps
     - 612 ps (65%)
     - 28 ps
     - 301 ps
   * - ``lnk*``
     - north, south
     - clk_link
     - 1,882 ps
     - 847 ps (45%)
     - 56 ps
     - 979 ps
   * - ``cmd_*``
     - east
     - clk_cmd
     - 3,765 ps
     - 1,506 ps (40%)
     - 113 ps
     - 2,146 ps
   * - ``ring_*``
     - east
     - clk_ring
     - 5,000 ps
     - 2,500 ps
     - 150 ps
     - 2,350 ps

At SS a flop needs about 20 ps of setup and takes about 100 ps from clock to output. On
the west that leaves about 280 ps from an input pin to its first flop, across 1,024 data
bits, and about 170 ps from an output flop through the 2:1 output multiplexer to its pin.
We therefore keep the transport registers in a column at the pins and let no ready input
fan out across a 512-bit register. A ready input drives only its valid flop and at most
16 copies of a read-pointer flop, and the 512-bit output is a 2:1 multiplexer of a
two-entry buffer. The links, commands and ring have 880 ps or more inside, and their
registers only need to sit in their bands. Clocks, resets, test ports and the phase
outputs carry none of these prefixes, so none of these budgets applies to them.


Ordering models
===============

Two small Murphi models check the ordering rules, and ``make model`` runs them. The
message model follows commands, chunks, requests, out-of-order and error completions,
releases, flow moves and dropped commands as messages between the units. It checks that
every group and tag has one owner, that data reach the right chunk and beat, that each
flow's chunks are released in command order, that a flow moves only with nothing of it
left in the block, and that there is no deadlock. The pipeline model follows the group
install, the pick, the release sequences and the balancer cycle by cycle, with a clk_link
edge at every second clk_core cycle, and checks the head marking, the sequence windows and
the outstanding test.

The models fixed the rules below. Each was taken out of a copy of its model, which then
failed.

1. Sequences have 8 bits against 128 groups, so emitted but unreleased read chunks never
   fill the sequence space, and a read held in the splitter counts as outstanding for the
   chunks that are counted but not yet emitted.
2. The outstanding test covers the read commands in both splitter stages and a write
   chunk in the splitter's chunk register, which no link queue holds yet.
3. A dropped write with data pushes its discard entry in turn, behind the route entries
   of the writes ahead of it in the splitter.
4. A zero-length write pushes no discard entry.
5. An error beat closes its tag at once, and the controller sends no further beat of
   that tag.
6. The group offer and ``lq_ready`` are registers that show a chunk only one link edge
   later, and the splitter must allow for that.
7. The head test at install compares the group's tag with the flow's release sequence in
   that clk_core cycle, with a bypass for a pick of the flow's previous tag in the same
   cycle.

The pipeline model allows for rule 6 by an empty link cycle after every chunk. The RTL
keeps that empty cycle only after a write chunk, for the route FIFO. Read chunks follow
each other by the two rules given under Unit timing instead, which the model does not
contain, so that path rests on the testbench.
The models leave out link loads, latency averages, thresholds and affinity (a flow that
is free to move may get any link), the ring node, resets, tlast mismatches, malformed
completion counts, the crossbar and the banks. The pipeline model also leaves out write
staging and read tags. Chunks have at most two beats, and a busy period holds at most
three commands in the message model and two in the pipeline model. Every case that the
models found is also a testbench case, as *DSB design review* lists. With four threads
each, both models finish well inside the five-minute limit.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - model
     - states
     - rules fired
     - time (s)
   * - message
     - 4,355,366
     - 17,185,788
     - 53
   * - pipeline
     - 3,820,848
     - 17,675,762
     - 150


Sizes
=====

The first synthesis of the full RTL at ``WR_STAGE_DEPTH`` = 1 gave the figures below.
The count by unit is in the run record *First synthesis and the staging depth* in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - estimate
     - first synthesis
   * - cells
     - about 50,000
     - 118,957
   * - flops
     - 36,000 (plan), 48,875 (register count above)
     - 51,477
   * - area with macros
     - 41,921 um2 (with layout's additions)
     - 45,351 um2

The plan's flop figure left out most of the 512-bit pipeline registers that the port
timing structure needs, and the register count above comes within 6% of the result. Depth
2 would add 4,096 staging flops and their read multiplexers to each link, about 6,000
cells a link, and move the count further from the estimate. We therefore keep
``WR_STAGE_DEPTH`` = 1, the setting nearer the 50,000 estimate.

The trial placement uses a core of 321.84 x 267.84 um (86,202 um2) at 53.1% utilization
and 1.202:1, in place of the 308 x 257 um derived under Area and outline. This outline
is the one fixed at RTL freeze.


RTL freeze
==========

The RTL is frozen at commit e27429a ("Select the ROB output queue entry explicitly"),
the last commit that changes ``rtl/``. At freeze the slow-corner synthesis gives 119,228
cells, 14 of them macros, with 51,477 flops and 45,375 um2 of area with the macros, at
``WR_STAGE_DEPTH`` = 1. The core was derived from that netlist and is now fixed at
321.84 x 267.84 um (86,202 um2, 53.1% starting utilization, 1.202:1) inside a 2.16 um
margin, so the die is 326.16 x 272.16 um (88,768 um2, 1.198:1). The flow reads these
figures from ``flow/config.mk``, and the floorplan check holds the die to the area and
aspect goals of the limits file.

A later RTL change needs a reason from a sign-off report, a review finding or a failing
test, named in its commit message, and moves the freeze commit and the figures above.
