Scan chains and scan enable, runs r19 to r21
============================================

The chains used to follow the clock domains: one clk_cmd chain of 645 flops, four
clk_core chains of about 7,980, two clk_link chains of 9,368 and 9,369 and one clk_ring
chain of 160, so a load took 9,369 shifts where balanced chains need 6,433. ``scan_en``
was left to the flow's repair, which built a tree 39 buffers deep. We now stitch eight
equal chains across the domains with a lockup latch at each change of clock tree, and
build the ``scan_en`` tree by location (*DSB specification*, sections Scan chains and
Scan enable tree).

All three runs start from the synthesized netlist of the frozen RTL (119,228 cells) and
stop after the clock tree, on 4 threads. r19 is the flow of commit ab18982 with the old chains, run as a
reference. r20 was a trial of the new chains with leaves of 160 SE pins. r21 is the
committed flow. Its placed netlist is byte for byte that of the last trial before the
commit.

Cause and fix
-------------

The stitch now walks each domain along a Hilbert curve, joins the walks and cuts them
into eight. r21's log::

  Scan: scan_lockup_0 in chain 0, from clk_cmd at u_cmd_in.g_entry\[1\].data\[103\]$_DFF_P_ to clk_core
  Scan: chain 0 of 6432 flops over clk_cmd+clk_core, ends at u_rob.gen_flow\[34\].seq\[1\]$_SDFF_PP0_
  Scan: scan_lockup_1 in chain 5, from clk_core at u_link2.u_wstage.g_slot\[2\].data_q\[158\]$_DFF_P_ to clk_link
  Scan: scan_lockup_2 in chain 7, from clk_link at u_link3.pin_data\[434\]$_DFF_P_ to clk_ring
  Scan: 3 lockup latches
  Scan enable: 1558 buffers and inverters of placement's repair removed from scan_en
  Scan enable: 52200 SE pins, 428 leaf, 77 branch, 20 region and 1 root buffer, marked dont_touch

In r20 the tree had leaves of 160 pins. Its worst SE slew on the placement estimate was
240 ps at placement and 292 ps after the clock tree, at the SE pin of a clock gate in
``u_xbar`` that the tree builder had moved 162 um from its leaf buffer. 64 of the 737
data clock gates had moved more than 30 um. Hanging each gate on the nearest leaf after
the tree brought that run back to 242 ps, and leaves of 130 pins took r21 to 162 ps.

Results
-------

Wire is the Manhattan length from each chain element to the next. Slew and load are on
the placement estimate at SS. Shift hold is read by the layout tool's timer on the clock
tree database, with the shift constraints, propagated clocks and estimated wires, one
corner loaded at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r19 (old chains)
     - r21
   * - chain lengths
     - 160 to 9,369 flops
     - 6,432 to 6,433 flops
   * - lockup latches
     - 0
     - 3
   * - scan wire, placed
     - 162.1 mm
     - 73.2 mm
   * - scan wire, after the reorder by clock leaf
     - 214.3 mm
     - 186.2 mm
   * - ``scan_en`` buffers and inverters, placed
     - 919, up to 39 deep
     - 526 BUFx24, up to 10 deep
   * - worst ``scan_en`` slew, placed (limit 320 ps)
     - 201.5 ps
     - 161.6 ps
   * - worst ``scan_en`` slew, after the tree
     -
     - 161.3 ps
   * - hold buffers of the tree step's repair
     - 23,301
     - 24,398
   * - cells after the tree
     - 165,151
     - 165,376
   * - shift hold at SS after the tree
     - -70.8 ps, 41 ends (1 scan input)
     - -41.8 ps, 31 ends (no scan input)
   * - shift hold at FF after the tree
     - -71.4 ps, 43 ends (1 scan input)
     - -47.6 ps, 142 ends (no scan input)

Every scan path meets shift hold in r21. The paths through the lockup latches have 44 to
51 ps of hold into the latches and about 5 ns out of them. The remaining misses are on D
pins, which no scan flop captures while ``scan_en`` is high. At SS they are the 31 ring
registers fed from clk_link (``u_ring.u_acknowledge_sync.stage`` at -41.8 ps, 29
``u_ring.answer_value`` bits and ``u_ring.answer_error``), as in signoff/pending. At FF 100 more are
``u_wr_in.pin_data`` bits fed straight from the ``trn_wr_tdata`` pins, by -0.7 to -2.4 ps.
The functional repair of the tree step closed setup and hold in both runs.

Checks
------

``make check-floorplan`` passes on r21's placement and on its clock tree database written
as DEF (eight chains, 3 latches, ``scan_en`` within its limits). ``make check-scan``
passes on the placed netlist and on a netlist written from the clock tree database, with
every chain loaded and unloaded in full (6,433 or more bits checked on each). ``make
early`` passes sdc, constrained, exceptions and placement, and ``make eq`` proves the
placed netlist equal to the RTL.

Each changed check was seen to fail on a bad copy of r20's placement or netlist, whose
chains have the structure of r21's:

- the floorplan check on a DEF with ``scan_lockup_1`` taken out ("chain 5 passes from
  clk_core to clk_link ... without a lockup latch"), on one with a flop moved from chain 3
  to chain 4 ("lengths differ by more than one flop"), on one with a leaf buffer made a
  BUFx2 (slew 1,138.6 ps over 320), on r19's placement (plan, balance and tree), and with
  ``scan_in[0]`` put on clk_core in a copy of the functional constraints ("scan_in[0] is
  timed on clk_core, the end of its chain on clk_cmd");
- the chain tracer on a netlist with ``scan_lockup_1`` made a DHLx1 ("not a latch
  transparent while low");
- the shift test on a netlist with the clock of ``scan_lockup_1`` tied high (chain 5,
  6,433 of 6,433 bits wrong).

Not checked
-----------

Nothing here is routed. Slew on routed wires, sign-off's structure and equivalence checks
with the lockup latches, and shift hold on extracted wires wait for the next routed run.
The ``scan_out[7]`` port still has no buffer, as in r14: the ring chain's last flop drives
it directly.
