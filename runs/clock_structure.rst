Clock structure
===============

Runs r22 to r26 rebuild the clock trees of the frozen design on the placement
of run r14 (the same netlist and placement, rebuilt byte for byte). On r14 the
routed tree missed its targets at SS: 449.4 ps of clk_core insertion against
350 ps, 435.8 ps through the divider against 420 ps, and 94.3 and 103.1 ps of
clk_core skew and 83.0 ps of clk_link hold skew against 80 ps
(``runs/clock_skew.rst``).

Where the time went
-------------------

We timed the tree right after it was built, on r14's placement, and walked
the latest paths back to the pin. Most registers sit behind the data clock
gates, one gate per 512-bit register or table row, so a gate's subtree spans
its whole register, up to 100 um of the core. The clock wrappers instantiate
``ICGx1`` in RVT, and the flow's dont-use list (``ICG*``) kept the tree
builder from sizing them, so each gate took 50 to 65 ps and its subtree three
or four levels after it. One row gate of the reorder buffer was fed by a
``BUFx2`` with a 129 ps slew::

  u_rob.gen_group[80].seq[6]/CLK                     346.7 ps
  u_rob.gen_group[80].u_row_gate.u_icg (ICGx6p67DC, RVT)   274.3 -> 338.2
  clkbuf_leaf_6_... (BUFx2, slew 129.4 ps)           198.7 -> 271.1

The divider gates are RVT ``ICGx1`` too, and the builder moved them away from
the pin to balance their branches (r14 had the clk_link gate in the west
channel at 132.7, 122.0 um).

A scripted trunk
----------------

We first laid the top of the tree ourselves, as a script on the placed
database: the sinks of clk_core and of clk_link were cut at their weighted
median across the longer side, four and three times, into 16 and 8 regions
of 1,537 to 2,761 registers each, with a ``BUFx24`` (SLVT) at the mean of
each part, a buffer at every second level, repeaters every 150 um, and the
trunk nets kept, on M6 and M7 with double width and spacing. The builder then
built each region's subtree. Timed after the tree, on estimated wires:

.. list-table:: Tree builds on r14's placement, estimated wires, SS
   :header-rows: 1

   * - trial
     - structure
     - insertion, min to max
     - skew (builder's)
   * - r14
     - builder alone, as committed
     - 349.7 to 386.6 ps
     - 36.9 ps
   * - trunk, binary
     - buffer at every level, repeaters every 80 um
     - 292.0 to 458.9 ps
     - 166.9 ps
   * - trunk
     - buffer at every second level, repeaters every 150 um
     - 266.1 to 423.5 ps
     - 157.4 ps
   * - trunk, regions only
     - the builder given only the region nets and gate outputs
     - up to 577.7 ps
     - unbalanced
   * - builder, gates sized
     - clock gates in LVT and SLVT, no ``BUFx2``
     - 299.3 to 339.6 ps
     - 40.4 ps

The trunk reached its region roots at 118 to 197 ps. A ``BUFx24`` stage
takes 26 to 28 ps at SS with a light load and 38 to 45 ps with 110 to 150 um
of wire, so nine stages to the far regions cost as much as the builder's
whole top. With the trunk kept, the builder balances each region alone and
still hangs the data gates high on its own root, so region latencies spread
over 100 ps. We dropped the trunk and kept what the walk had shown.

The structure
-------------

* The divider gates become ``ICGx5p33DC`` in SLVT beside the clk_core pin and
  are kept there (``flow/scripts/cts_pre.tcl``), so clk_link and clk_cmd start
  at the root.
* The data clock gates are sized by the builder in LVT or SLVT: the stage's
  dont-use list drops ``ICG*`` for the tree build alone. RVT stays barred.
* The tree has no ``BUFx2``.
* The ring clock mux takes clk_core from the tree net whose arrival, plus the
  mux and the ring's own tree, lands the ring registers nearest the mean
  clk_core register (``flow/scripts/ring_clock.tcl``). In shift the ring node
  is then clocked with the rest of the chains.
* Every clock net is held to M4 to M7 once the tree is built.
* SRAM clock buffers and the early core reset flop stay as on r14.

Results
-------

.. list-table:: Routed and extracted, ``make check-clock-tree``, func mode
   :header-rows: 1

   * - run
     - change
     - clk_core insertion SS
     - clk_link insertion SS
     - clk_core skew SS, setup / hold
     - clk_link hold skew SS
     - hold buffers (tree, global route)
   * - r14
     - before
     - 449.4 ps
     - 435.8 ps
     - 94.3 / 103.1 ps
     - 83.0 ps
     - about 27,000 and 11,000
   * - r24
     - gates sized, no ``BUFx2``, ring mux placed
     - 373.4 ps
     - 371.0 ps
     - 62.0 / 76.7 ps
     - 72.1 ps
     -
   * - r25
     - r24 with port buffers
     - 376.3 ps
     - 369.8 ps
     - 61.6 / 75.0 ps
     - 70.0 ps
     - 21,239 and 8,181
   * - r26
     - r25 with every clock net held to M4 to M7
     - 385.5 ps
     - 395.5 ps
     - 55.0 / 69.7 ps
     - 80.9 ps
     - 21,239 and 11,096

The hold buffers of r14 were 23,301 after the tree and 10,661 after global
routing, with a margin of 10 ps. Runs r24 and r25 came before the balanced
scan chains, and r14's placement serves them all, so the tree alone moved
these figures.

r22 let the builder copy clock gates, but with ``ICG*`` still barred it
copied and sized none (321.9 to 359.1 ps on estimated wires). r23 let clk_core
through the ring mux in the flow's own constraints, so that the builder put
the ring registers on the clk_core tree; it did (ring registers at 341 to
346 ps on estimated wires), but the ring outputs, on clk_ring in the
constraints, were then timed from clk_core registers and placement chased a
-2,754 ps miss. We placed the mux by script after the tree instead (r24).

r26 held every clock net to M4 to M7 after the tree, to keep the leaf wire off
M2 and M3. Global routing then started its rerouting from 22,650 tracks over
capacity against 9,075 on r25, the leaves took longer ways, and insertion and
clk_link hold skew came out worse. It is not in the flow.

The closing layout
------------------

r27 is the layout of ``make signoff`` at commit 50da6c4, with the balanced
scan chains, lockup latches and ``scan_en`` tree of ``runs/scan_chains.rst``.
Its placement differs from r14's, and so does its tree:

.. list-table:: r27, routed and extracted, func mode, SS
   :header-rows: 1

   * - figure
     - r25
     - r27
   * - clk_core insertion
     - 376.3 ps
     - 359.2 ps
   * - clk_link insertion
     - 369.8 ps
     - 391.8 ps
   * - clk_core skew, setup / hold
     - 61.6 / 75.0 ps
     - 68.1 / 68.0 ps
   * - clk_link skew, setup / hold
     - 59.8 / 70.0 ps
     - 69.7 / 93.7 ps
   * - hold buffers, tree and global route
     - 21,239 and 8,181
     - 23,823 and 21,316

The late clk_link register is ``u_link3.g_out[0].hdr_q[52]`` at 391.8 ps,
against 314.5 ps for ``u_link3.queue_issue_ptr[1]`` beside it. Its clock gate
stands at 133.1, 121.5 um in the west channel, where the builder moved it,
and its subtree runs up to 214, 173 and back down to 215, 89::

  u_link3.g_out[0].hdr_q[52]/CLK                           391.8
  clkbuf_leaf_12_u_link3__08480_ (BUFx4)   at 215.4, 88.6  336.1 -> 388.5
  clkbuf_2_1__f_u_link3__08480_ (BUFx6f)   at 213.9, 173.3 265.8 -> 315.3
  clkbuf_0_u_link3__08480_ (BUFx12f)       at 133.8, 121.2 175.6 -> 198.3
  u_link3.g_out[0].u_gate.u_icg (ICGx4)    at 133.1, 121.5 153.2 -> 175.4

The latest clk_core register is behind a crossbar entry gate moved to the
same place. The builder gathers the data gates near the middle so that they
clock early, and their subtrees then cross the core. A trial on r27's
placement that put every data gate at the mean of its registers, sized
``ICGx4DC`` in SLVT and kept, came out later on estimated wires (317.4 to
355.1 ps against 291.0 to 327.7 ps), so it was not taken either. r27 also has
2.5 times r25's hold buffers after global routing, which we have not traced.

What stays open
---------------

clk_core insertion at SS stays 26 ps over 350 ps on r25, after the trunk, the
sized gates and the layer rule. The specification's clock tree section derives
the figure and its cause. r24 to r26 timed only the clock tree and the
router's own extraction; sign-off timing of the new tree comes with the
closing whole run (``runs/signoff.rst``).
