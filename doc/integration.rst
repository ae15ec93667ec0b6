=====================
DSB integration notes
=====================

DSB connects on four edges. The transport engines meet it on the west edge at clk_core,
the socket-0 host controllers (links 0 and 1) on the north edge and the socket-1
controllers (links 2 and 3) on the south edge at clk_link, and the queue managers on the
east edge at clk_cmd. The east edge also takes the clocks, the resets, the ring and the
test ports, and gives the two phase outputs. Ports, formats and registers are specified
in *DSB interface*, and this note covers what the chip has to provide around them.


Clocks
======

``clk_core`` comes from the NIC PLL at 1,062.5 MHz and enters at mid-height on the east
edge. The block's own tree has an insertion delay target of 350 ps for clk_core and
420 ps for the divided clocks, and the port budgets count from the mean clock arrival at
the block's port registers. The chip's clock to the transport engines, controllers and
queue managers is balanced against that arrival.

clk_link (531.25 MHz) and clk_cmd (265.625 MHz) are made inside the block by clock gates
at the clk_core root and are not outputs. The link and command ports are timed against
them, and their partners get the phase instead, as described below. ``clk_ring``
(200 MHz) is asynchronous to clk_core and also enters on the east edge.

The outside share of each port's clock period is shown below, counted the same way.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - ports
     - clock
     - outside delay
     - note
   * - ``trn_*``
     - clk_core
     - 612 ps (65%)
     - the route crosses the packet buffer
   * - ``lnk0_*``, ``lnk1_*``, ``lnk2_*``, ``lnk3_*``
     - clk_link
     - 847 ps (45%)
     - launched and sampled at clk_link edges only
   * - ``cmd_*``
     - clk_cmd
     - 1,506 ps (40%)
     - launched and sampled at clk_cmd edges only
   * - ``ring_*``
     - clk_ring
     - 2,500 ps
     -

The phase outputs, the scan ports and the resets carry none of these prefixes. The phase
outputs come straight from flops on clk_core.


Phase outputs
=============

``phase_link`` is high in each clk_core cycle that ends with a clk_link rise, and
``phase_cmd`` in each cycle that ends with a clk_cmd rise. A controller clocked by
clk_core uses ``phase_link`` as its clock enable, or as the enable of a clock gate that
makes its own clk_link. It launches its inputs to the block and samples the block's
outputs only at the clk_core edges that end a cycle with ``phase_link`` high. A queue
manager does the same with ``phase_cmd``.

In reset both outputs stay high and the block's divided clocks pass every clk_core pulse,
so a partner that follows them stays in step with the block through the reset and after
it. The partners must not count cycles from ``rst_n`` instead, because the block
synchronizes ``rst_n`` and the release may land on either of two clk_core edges.


Resets
======

``rst_n`` is active low and may be asserted and released asynchronously. It must stay low
for at least 8 clk_core cycles with clk_core running. The block's ports close as soon as
it falls, and they open again 34 to 38 clk_core cycles after it rises, all on one edge.
The host controllers' application interfaces and the queue managers are reset by the same
``rst_n``.

``rst_ring_n`` resets the ring node alone. It is active low, may be asserted and released
asynchronously, and must stay low for at least 4 clk_ring cycles with clk_ring running.
Neither reset needs the other.

``test_mode`` changes only while ``rst_n`` is low.


Partner duties
==============

Host controllers:

- Follow ``phase_link`` as above, and keep valid and data stable until the transfer.
- Return the beats of one tag in address order with ``cpl_last`` on the final one, and
  send nothing more for a tag after the beat that closed it, whether by ``cpl_last`` or
  by ``cpl_err``. An error beat closes its tag at once. A stray later beat is dropped and
  counted as unknown while the tag is free, but once the tag has gone to a new request it
  lands in that request's group and corrupts its data.
- Discard completions of requests accepted before an ``rst_n`` assertion, or hold
  ``req_ready`` low until they have drained. After the reset their tags are free and may
  soon belong to new requests.

Queue managers:

- Follow ``phase_cmd`` and send commands that keep the rules of *DSB interface*, section
  Commands (no reserved bit set, address and length multiples of 64 bytes, a length
  other than 0, no wrap past 2^64). Other commands are dropped and counted.
- Issue reads ahead of writes where the read rate matters. Commands are handled in order,
  so a write whose data have not yet arrived on ``trn_wr`` holds the reads behind it on
  its link.

Transport engines:

- Send write data in the order of the accepted write commands, one beat per 64 bytes,
  with tlast on each command's last beat, and send none for a command of length 0.
- Accept read chunks of different flows interleaved, told apart by ``trn_rd_tid``, with
  ``trn_rd_tlast`` ending each command and ``trn_rd_tuser`` marking error chunks.

Ring:

- The node number is the parameter ``NODE_ID``, 3 by default. The node carries out one
  register access at a time, and a request that finds it busy gets BUSY and must be sent
  again.


Test mode and scan
==================

Scan uses one test clock, clk_scan, at 100 MHz on the ``clk_core`` pin. With
``test_mode`` at 1 both divider gates pass every pulse and the ring clock multiplexer
selects clk_core, and ``scan_en`` opens every data clock gate. Eight chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location in layout, with 6,432 flops on
chain 0 and 6,433 on each of the others, so a load takes 6,433 shift cycles. Chains 0, 5
and 7 pass from one clock tree to another through a lockup latch, which adds no shift
cycle. Each flop passes its bit on inverted, so ``scan_out`` of chain 0 has the polarity
of its ``scan_in`` and those of chains 1 to 7 are inverted. The reset synchronizers are not on the chains. Only shift is constrained,
as the ``shift`` mode. A reset with ``test_mode`` back at 0 must follow scan, so that the
block starts again from a known divider phase.


Hand-off views
==============

The Makefile builds these views from the final layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the block's layout, standard cells and macros merged
   * - netlist
     - the routed Verilog netlist with scan chains stitched
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - LEF
     - the abstract with pins, supply pins and obstructions
   * - Liberty
     - the timing model of the block at the slow and fast corners
   * - SPEF
     - parasitics of the routed block
   * - pin order
     - the order of the pins on each edge, as the floorplan places them

The pin order places ``trn_*`` on the west edge, ``lnk0_*`` and ``lnk1_*`` on the west
and east halves of the north edge, ``lnk2_*`` and ``lnk3_*`` the same way on the south
edge, and the command, ring, clock, reset, test and phase pins on the east edge with the
clock pins at mid-height. Pins on the west and east edges are on M4, and those on the
north and south edges on M5.


Supply and routing over the block
=================================

VDD and VSS leave the block as horizontal M8 straps, which are its supply pins, and the
chip's grid drops onto them. The block's static IR limit of 3% per rail is judged with
the feed points at these pins. The drop in the chip's grid above them is the chip's share
and adds to the block's. Signals inside the block use M1 to M7 and its supply grid
reaches M8, so the chip routes over the block on M9 only.
