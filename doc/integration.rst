=====================
DSB integration notes
=====================

DSB connects on four edges. The transport engines meet it on the west edge at clk_core,
the socket-0 host controllers (links 0 and 1) on the north edge and the socket-1
controllers (links 2 and 3) on the south edge at clk_link, and the queue managers on the
east edge at clk_cmd. The east edge also takes the clocks, the resets, the ring and the
test ports, and gives the two phase outputs. Ports, formats and registers are specified
in *DSB interface*, and how the block is built in *DSB specification*. These notes cover
what the chip has to provide around the block and what the hand-off package holds.

Figures from the layout name the run that made them. Layout run r31 (flow of commit
afb64a3, RTL frozen at e27429a) is the routed layout of these notes and of the hand-off
package. Sign-off timing of r31 passes in both modes at every corner, with 2.1 ps of
setup slack at SS and 5.8 ps of hold slack at worst. What stays open on it is listed
under Known limits.


Clocks
======

``clk_core`` comes from the NIC PLL at 1,062.5 MHz and enters at mid-height on the east
edge. ``clk_ring`` (200 MHz) is asynchronous to it and enters on the same edge, 20 um
further south. clk_link (531.25 MHz) and clk_cmd (265.625 MHz) are made inside the block
by two clock gates at the clk_core root and are not outputs.

The timing models carry the block's clock tree as the latency from each clock pin to the
registers, which the chip balances its partners' clocks against. The table gives it as
the models do for a rising edge with an ideal transition at the pin, earliest and latest
over all registers.

.. list-table:: clock latency in the functional models, layout run r31 (ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - pin
     - SS early
     - SS late
     - TT early
     - TT late
     - FF early
     - FF late
   * - ``clk_core``
     - 246.2
     - 345.5
     - 191.2
     - 281.2
     - 160.1
     - 249.0
   * - ``clk_ring``
     - 69.0
     - 76.1
     - 54.3
     - 59.8
     - 46.4
     - 51.4

Phase outputs
-------------

``phase_link`` is high in each clk_core cycle that ends with a clk_link rise, and
``phase_cmd`` in each cycle that ends with a clk_cmd rise. Both come straight from flops
on clk_core. A host controller clocked by clk_core uses ``phase_link`` as its clock
enable, or as the enable of a clock gate that makes its own clk_link. It launches its
inputs to the block and samples the block's outputs only at the clk_core edges that end
a cycle with ``phase_link`` high. A queue manager does the same with ``phase_cmd``.

In reset both outputs stay high and the block's divided clocks pass every clk_core pulse,
so a partner that follows them stays in step with the block through the reset and after
it. The partners must not count cycles from ``rst_n`` instead, because the block
synchronizes ``rst_n`` and the release may land on either of two clk_core edges.

The timing models relate every link and command port to ``clk_core``, since the divided
clocks exist only inside. A transfer on a link port is still launched and captured only
at clk_link edges, two clk_core cycles apart, and one on the command port at clk_cmd
edges, four cycles apart. Where the block is read as its model, and wherever a partner
uses a phase output as a clock enable, the chip's constraints therefore give the paths
between the partner and these ports a setup multiplier of 2 (links) or 4 (commands) and
a hold multiplier of one less, counted in clk_core cycles. Without them the chip times
these ports against a single clk_core cycle, which leaves half the link budget unused.


Resets
======

Both resets are active low and may be asserted and released asynchronously. The block
synchronizes them inside, so the chip only has to keep them free of glitches.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_n``
     - 8 clk_core cycles with clk_core running
     - resets the clk_core, clk_link and clk_cmd domains. Every FIFO, queue, staging
       buffer, ROB table, tag bitmap, counter and configuration register is cleared, and
       commands, data and completions in flight are lost. The ring node goes on and
       carries out a ring access that arrives meanwhile after the release.
   * - ``rst_ring_n``
     - 4 clk_ring cycles with clk_ring running
     - resets the ring node alone. Messages in the node are lost, commands, data and
       completions go on, and the registers keep their values.

The ports close as soon as ``rst_n`` falls, before any clock edge, and open again on one
clk_core edge 34 to 38 edges after it rises (the 35th or 36th in this design). From the
next cycle ``phase_link`` reads 0, 1, 0, 1 and ``phase_cmd`` 0, 0, 0, 1. The ring node
leaves reset 2 clk_ring edges after ``rst_ring_n`` rises. In operation either reset may
be applied alone. At power-up and after scan both must be low together for at least 4
clk_ring cycles with both clocks running, because only then is the ring handshake
cleared. The host controllers' application interfaces, the queue managers and the
transport engines take the same ``rst_n``, so no write data of a command from before the
reset reach ``trn_wr`` after it. *DSB interface*, section Resets, gives the first cycle
after each reset and what happens to a ring access in flight.

The resets have no arcs in the timing models. A model can only tie a pin to a clock
pin, which would credit the block's clock latency to an asynchronous input, so
``constraints/func_views.sdc`` leaves them out. Inside the block they reach only the
clears of the reset synchronizers, within one clk_core cycle, which the block's own
sign-off checks.


Port budgets
============

The block's sign-off times each port with the outside delay below, counted from the mean
clock arrival at the block's port registers, so that the insertion delay does not enter.
The block keeps the rest of the period less the setup uncertainty (3% of the period).
Minimum input and output delays are 0, so every input register holds its data for its
hold time plus 8 ps from its pin by the block's own means.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 20 30

   * - ports
     - edge
     - clock
     - outside delay
     - note
   * - ``trn_*``
     - west
     - clk_core
     - 612 ps (65%)
     - the route crosses the packet buffer
   * - ``lnk0_*``, ``lnk1_*``
     - north
     - clk_link
     - 847 ps (45%)
     - launched and sampled at clk_link edges only
   * - ``lnk2_*``, ``lnk3_*``
     - south
     - clk_link
     - 847 ps (45%)
     - as north
   * - ``cmd_*``
     - east
     - clk_cmd
     - 1,506 ps (40%)
     - launched and sampled at clk_cmd edges only
   * - ``ring_*``
     - east
     - clk_ring
     - 2,500 ps
     -
   * - ``phase_link``, ``phase_cmd``
     - east
     - clk_core
     - 471 ps (50%)
     - the controllers align to them from across the chip
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - east
     - clock of the chain
     - 25% of its period
     - functional mode, half the tester's cycle in shift
   * - ``test_mode``, ``scan_en``
     - east
     - clk_core
     - 235 ps (25%)
     - held at 0 in functional mode

The chip times its side with the timing models, which give each port's own setup, hold
and clock-to-output from the clock pin. The budgets stay what the chip plans for. Each
port is signed off with a BUFx4 driving it and 4 fF on each output, and the models were
written without driving cells, so the chip's own driver and wire come on top of them.


Pins
====

The pin order places every port on the edge that faces its partner, each stream kept
together. West and east run from north to south, and north and south from west to east.
Pins on the west and east edges are on M4 and pins on the north and south edges on M5.

.. list-table:: pin order, layout run r31
   :header-rows: 1
   :widths: 12 60 14 14

   * - edge
     - groups in order
     - pins
     - layer
   * - west
     - ``trn_rd``, ``trn_wr``
     - 1,039
     - M4
   * - north
     - ``lnk0_req``, ``lnk0_cpl``, ``lnk1_req``, ``lnk1_cpl``
     - 2,210
     - M5
   * - south
     - ``lnk2_req``, ``lnk2_cpl``, ``lnk3_req``, ``lnk3_cpl``
     - 2,210
     - M5
   * - east
     - ``cmd``, then ``clk_core``, ``rst_n``, ``phase_link``, ``phase_cmd``, then
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, then ``clk_ring``,
       ``rst_ring_n``, then ``ring``
     - 284
     - M4

``scripts/pin_order.py`` writes ``flow/pin_order.txt`` from the port list of
``rtl/dsb.sv``, one line a pin with its edge and group. The floorplan places the pins
from it, and ``make handoff`` checks the LEF against it (edge, layer and order of every
pin). The north and south edges are the full ones, with 1,105 pins for each link on half
an edge, about one pin every three M5 tracks.


Supplies and IR drop
====================

VDD and VSS leave the block as horizontal M8 straps, 1.6 um wide on a 21.6 um pitch,
which are its supply pins (13 of each in r31's LEF). The chip's grid drops onto them from
M9. Inside, the cells' rails on M1 and M2 are strapped on M5 to M7, and the SRAMs' M4
supply pins are reached by M5 straps over each macro.

The static IR limit is 3% of the supply per rail, for the chip as a whole. The block's
sign-off judges its own drop with the feed points at the M8 pins. Since the drop in the
chip's grid above them adds to it, the chip keeps what the block leaves.

.. list-table:: static IR drop, layout run r31, bench workload (109.4 mW at TT)
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - inside the block
     - share of the 3% limit
     - left for the chip's grid
   * - VDD
     - 2.18% (15.3 mV)
     - 73%
     - 0.82%
   * - VSS
     - 0.99% (6.95 mV)
     - 33%
     - 2.01%

Sign-off counts the drop against 0.7 V, the TT supply at which the workload's power is
taken, so 2.18% reads as 15.3 mV. The worst points are at the read tag macros of link 2
(VDD) and link 0 (VSS), in the middle of the south and north edges.

The SRAMs draw 4 mW for each 256x256 macro and 0.5 mW for each other one in the IR run,
35 mW in all, most of it in the eight reorder macros in the middle.


Routing layers and keep-outs
============================

Signals inside the block use M2 to M7 (M1 within the cells), with the clock trunks on M5
and M6, and its supply grid reaches M8. The LEF obstructs M1 to M8 over the whole
outline apart from the pins, so the chip routes over the block on M9 only and places
nothing inside the outline (326.16 x 272.16 um in r31, a core of 321.84 x 267.84 um).

The chip reaches the pins from outside the outline, on M4 at the west and east edges
and on M5 at the north and south edges, and keeps those layers free of its own blockages
in front of the edges. In r31 the pins stand 96 nm apart at the closest on the north and
south edges (every second M5 track), 240 nm on the west edge and 864 nm on the east
edge. The port budgets assume that the partners' port registers sit near the edge that
faces them.


Test mode and scan
==================

Scan shift uses one test clock, clk_scan, at 100 MHz on the ``clk_core`` pin. With
``test_mode`` at 1 both divider gates pass every pulse and the ring clock multiplexer
selects clk_core, so every register shifts on clk_scan. ``scan_en`` at 1 opens every
data clock gate and selects each flop's scan input. Only shift is constrained, as the
``shift`` mode.

The rules for the chip are as follows.

- ``test_mode`` changes only while ``rst_n`` is low.
- ``scan_en`` is high for the whole shift, and ``clk_scan`` runs at 100 MHz at most.
- After scan, ``rst_n`` and ``rst_ring_n`` are low together for at least 4 clk_ring
  cycles, with ``test_mode`` back at 0, because a shift loads every register, the divider
  included. The release then restores the divider phase.

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, stitched by location in layout,
with 6,432 flops on chain 0 and 6,433 on each of the others, so a load takes 6,433 shift
cycles, 64.3 us at 100 MHz. Chains 0, 5 and 7 pass from one clock tree to another
through a lockup latch, which adds no shift cycle. ASAP7's scan flop passes its bit on
inverted, so ``scan_out`` of chain 0 has the polarity of its ``scan_in`` and those of
chains 1 to 7 are inverted. The reset synchronizers are not on the chains. In shift mode
the scan ports are timed with half the tester's cycle outside, and the other inputs,
which shift does not capture, with the same delay. The ring inputs are asynchronous in
shift and have no arcs in the shift models.


SRAMs
=====

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 20 22 10 48

   * - memory
     - macro
     - count
     - timing view
   * - reorder data
     - fakeram7_256x256
     - 8
     - typical only (0.7 V, 25 C)
   * - read tags
     - fakeram7_64x28
     - 4
     - typical only
   * - flow state
     - fakeram7_256x34
     - 1
     - typical only
   * - tenant affinity
     - fakeram7_256x32
     - 1
     - typical only

The macros' Liberty gives 218 ps from clock to read data and 50 ps of setup and hold on
every input, the same view at every corner. The block's constraints derate the macros by
10% instead of 5%. Every figure that runs through a macro is an estimate: the block's
paths into and out of them, the completion latency steps through the banks (*DSB
specification*, section Completion latency), and the power and IR figures, which use
the SRAM currents above. In r31 no port's path starts or ends at a macro, so the
figures of the timing models and of the model check below are not estimates. The check
marks a port group with ``*`` should a layout bring such a path.


Hand-off package
================

``make handoff`` builds the package from the final layout of the flow's build folder
(``DSB_WORK``, by default ``build/dsb``) into ``DSB_HANDOFF`` (by default
``build/handoff``). It runs ``make views`` first, which writes the LEF, the netlists, the
SPEF and the timing models in one layout-tool session for each corner and mode, each with
only that corner's libraries loaded. Nothing of the package is committed.

``make signoff`` runs ``make handoff`` as soon as the GDS is written, so a sign-off run
leaves its package in ``build/handoff``. The package of r31 was built that way, by a
sign-off run whose final DEF in ``build/dsb`` is byte for byte r31's. On a finished
layout the package can be rebuilt alone::

  make handoff

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``dsb.gds``
     - the final layout merged with the cells' and macros' layouts (the flow's
       ``final.gds``)
   * - ``dsb.lef``
     - abstract: outline, signal pins on their edges in the pin order, VDD and VSS on
       M8, obstructions on every layer up to M8
   * - ``dsb_func_ss.lib``, ``dsb_func_tt.lib``, ``dsb_func_ff.lib``
     - timing models of the functional mode, with ``test_mode`` and ``scan_en`` held at
       0, at SS (0.63 V, 100 C), TT and FF
   * - ``dsb_shift_ss.lib``, ``dsb_shift_tt.lib``, ``dsb_shift_ff.lib``
     - timing models of the shift mode on clk_scan
   * - ``dsb.v``
     - netlist for timing, without fill and tap cells
   * - ``dsb_lvs.v``
     - netlist for LVS, with fill and tap cells and the supply connections
   * - ``dsb_ss.spef``, ``dsb_tt.spef``, ``dsb_ff.spef``
     - extracted wires of the final layout at each corner (about 390 MB each)
   * - ``dsb_func.sdc``, ``dsb_shift.sdc``
     - constraints of each mode for the chip
   * - ``pin_order.txt``
     - the pin order
   * - ``manifest.txt``
     - each file with its SHA-256, the commit of the scripts and the layout run

The manifest names the layout run by ``DSB_RUN``, which defaults to the name of the build
folder, so the package of r31 names run ``dsb``. It names the commit by its hash, with a
``+`` after it when the work tree had changes. Its file lines are those of ``sha256sum``,
so ``grep -v '^#' manifest.txt | sha256sum -c`` checks a copy of the package. ``make
handoff`` fails when a view is missing or empty, when the LEF disagrees with the pin order
or the die, or when the constraints do not read as below.

Timing models
-------------

Each model is written from its mode's constraints less ``set_driving_cell``, which would
count a port driver into every arc, and with ``constraints/func_views.sdc`` or
``constraints/shift_views.sdc`` after them, which leave out the asynchronous inputs. A
model's setup and hold figures already hold the block's 5% on-chip variation, and its
clock-to-output delays are nominal, so the chip's own cell derate applies to them (the
hand-off constraints carry the block's 5%). No clock uncertainty is inside a model. The
models are written with the layout tool timing the inputs of a gate one by one, as
sign-off does, since together they gave up to 12.5 ps more hold at ``ring_in_data[61]``
on r14.

Constraints for the chip
------------------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` cannot be read by a chip as they
are. They name the block's ports with ``get_ports``, count the port budgets from the
block's own registers through sign-off's helper, and set drivers and loads on the ports.
``make handoff`` therefore has the timer read each mode's constraints on the block's
netlist and write them out with every object named, and ``scripts/top_sdc.py`` turns
that into ``dsb_func.sdc`` and ``dsb_shift.sdc``. They define the clocks at the block's
pins (``clk_core``, ``clk_ring``, and clk_scan on ``clk_core``), the generated clocks
inside, the clock uncertainty, the derates, the case analysis of the test pins and the
block's exceptions, and leave out the budgets, drivers and loads, which the chip sets
for its own side.

The chip sets ``dsb_instance`` to the block's instance before reading them::

  set dsb_instance u_nic/u_dsb
  read_sdc dsb_func.sdc

With the block's netlist linked, all of it applies. With the block read as its timing
model, only the clocks at the pins, the uncertainty, the derates and the case analysis
apply, and the rest is inside the model. ``make handoff`` reads both files on the block
alone, on its netlist under a top and on its model under a top, and fails on any message
or a clock that is missing or outside the instance. A chip that drives ``clk_core`` from
its own clock renames the block's clock or replaces its ``create_clock`` with its own.

Model check
-----------

``make check-model``, which ``make signoff`` runs, compares every timing model of SS and
FF with static timing of the routed block in the same timer that sign-off uses. The flat
side reads the timing netlist and the corner's SPEF with the constraints that the model
was written from. The model side reads the model under a top with ``dsb_MODE.sdc``. Both
sides put an input or output delay of 0 on each data port, on the root clock of the
registers it reaches, and no uncertainty, and compare setup and hold of every input and
the latest and earliest clock to output of every output. They do so with the ideal
transition and 4 fF, the budgets' load, and again with 40 ps at the inputs and 20 fF on
the outputs. The clock pins stay at an ideal transition, because the timer leaves the
clock pin's transition out of a generated clock's latency (on r14, clk_link read 89.0 to
105.4 ps at its gate output both at 0 and at 80 ps), while the models carry it. In
shift mode the flat side leaves ``scan_en`` and ``test_mode`` free, because the timer
passes no clock edge through a clock gate whose test enable is held at 1. The TT models
are not compared.

A model error may take a quarter of the uncertainty that covers the check its figure
feeds. That makes the tolerance 7 ps for setup and the latest clock to output (a quarter
of clk_core's 28.2 ps) and 2 ps for hold and the earliest clock to output (a quarter of
the 8 ps hold uncertainty). The check fails on a larger difference, on a port that one
side has and the other lacks, on a port with an arc that it should not have (the resets,
``test_mode``, ``scan_en``, and the ring inputs in shift), and on an unreadable line or a
missing file. It marks a port group with ``*`` where a port's path starts or ends at an
SRAM, since its figures would then be estimates.

On r31 every model of SS and FF passes, in both modes. The table gives the largest
difference, model minus flat, over both conditions for each port group of the functional
models, in ps.

.. list-table:: model check of the functional models, layout run r31 (ps)
   :header-rows: 1
   :widths: 32 10 15 15 14 14

   * - port group
     - ports
     - SS setup or latest
     - SS hold or earliest
     - FF setup or latest
     - FF hold or earliest
   * - transport inputs, west
     - 515
     - -0.20
     - +0.18
     - -0.10
     - +0.11
   * - transport outputs, west
     - 524
     - +1.15
     - -0.58
     - +0.63
     - -0.38
   * - link 0 and 1 inputs, north
     - 1,044
     - +0.20
     - +0.10
     - +0.07
     - +0.10
   * - link 0 and 1 outputs, north
     - 1,166
     - +1.69
     - -0.84
     - +1.36
     - -0.38
   * - link 2 and 3 inputs, south
     - 1,044
     - -0.27
     - +0.22
     - -0.19
     - +0.20
   * - link 2 and 3 outputs, south
     - 1,166
     - +1.68
     - -0.72
     - +1.19
     - -0.44
   * - command inputs, east
     - 129
     - -0.07
     - +0.10
     - -1.07
     - +0.04
   * - command output, east
     - 1
     - +0.91
     - -0.04
     - +0.43
     - -0.21
   * - ring inputs, east
     - 65
     - +0.51
     - -0.68
     - +0.29
     - -0.26
   * - ring outputs, east
     - 65
     - -0.83
     - -0.44
     - -0.40
     - -0.18
   * - phase outputs, east
     - 2
     - +0.71
     - -0.27
     - +0.34
     - -0.09
   * - scan inputs, east
     - 8
     - +0.21
     - +0.13
     - +0.06
     - +0.07
   * - scan outputs, east
     - 8
     - +0.65
     - -0.51
     - +0.41
     - -0.27

The resets, ``test_mode`` and ``scan_en`` have no arc in either mode, and the ring inputs
have none in shift. The shift models agree as closely, within 1.69 ps on the setup side and
0.84 ps on the hold side at SS, with the scan ports within 0.64 and 0.51 ps. No group
touches an SRAM, so none of these figures is an estimate. The largest difference,
+1.69 ps at ``lnk1_req_data[468]`` with 40 ps and 20 fF, is a latest clock to output
that the model gives later than the flat timing, so it errs on the safe side.

The check was seen to fail on a wrong model. ``make check-model-fault`` copies the SS
functional model with the hold of ``lnk2_cpl_valid`` raised by 3 ps and runs the model
side on it against the same flat figures. On r31 the check read +2.90 ps at both
conditions (215.52 ps against 212.62 ps flat with 4 fF) and ended in ``MODEL CHECK FAIL:
2 misses``. The target passes only when exactly these two misses appear.


Known limits
============

- A write command of several chunks goes out on one link, at no more than one link's
  34.0 GB/s. The 68.0 GB/s write rate needs commands of at most ``WR_STAGE_DEPTH`` chunks
  spread over the links, and 4 KB writes measured 26.88 GB/s (*DSB specification*,
  section Write rate).
- After ``rst_n`` every read tag is free. A host controller must discard the
  completions of requests that it accepted before ``rst_n`` was asserted, or hold
  ``req_ready`` low until they have drained, since a late completion for a reused tag
  would land in the new request's group.
- Commands are handled in order, so a write whose data have not yet arrived on
  ``trn_wr`` holds the reads behind it on its link. Queue managers issue reads ahead of
  writes where the read rate matters.
- clk_core's insertion delay on r31 is 385.2 ps at SS by our clock-tree check (``make
  check-clock-tree``, late arrivals with the derates), against its limit of 350 ps. The
  latest registers sit behind the crossbar entry gates. This is the one open miss of the
  block's own checks (``signoff/pending``), and the chip sees the tree only as the model
  latencies under Clocks.
- Setup at SS keeps only 2.1 ps on r31, at the write data inputs (``trn_wr_tdata[498]``),
  whose paths carry the functional hold padding. The chip must deliver these inputs
  within their 612 ps outside delay, because the block has almost nothing to spare.
- The SRAM figures rest on typical-only views, so the paths through the macros, the
  completion latency steps and the power and IR figures are estimates (see SRAMs).
- The models tie the link and command ports to ``clk_core``, so the chip adds the
  multicycle paths described under Phase outputs.
