Clock tree
==========

The tree is built on the trial placement (321.84 x 267.84 um core, 139,314
placed cells without taps, 51,477 flops) from the clk_core pin on the east edge.
Both divider gates are moved beside that pin before the tree is built, so the
clk_link and clk_cmd trees start where the clk_core tree starts and the tree
builder balances the gated branches against the rest. Trunks are priced and
routed on M5 and M6, and estimated with M5's resistance. The fourteen SRAM
clock pins are taken off the tree before it is built and hung on it afterwards.
Timing is then read again with the built tree, and setup and hold are repaired
at the slow and fast corners together.

Runs r1 to r4 start from the same placement (commit 43f78b3, RTL sha256
293173c7...). Figures are at the slow corner unless marked; "flow" figures
are the repair's own, with both corners loaded, and "SS" and "FF" figures come
from a run with one corner's libraries loaded.

First tree (r1)
---------------

The first tree hung each SRAM clock pin straight on the register leaf nearest
to it. The tree itself was balanced (416 to 442 ps, 27 ps of skew, 2,263
buffers), but the worst setup path lost 136 ps to its own launch clock::

  clkbuf_leaf_152_clk_core/Y (BUFx4f)   fanout 7   67.9 fF   slew 228.4   531.8 ^
  u_crg.u_core_reset.q$_DFF_PN0_/QN                                      602.2 ^
  ...
  trn_rd_tvalid (out)                                                    821.1 v
  slack (VIOLATED)                                                      -107.2

The two macros of bank 3 had been hung on that leaf, and each SRAM clock pin is
25 fF, as much as fifty flops. Hold was worse: 40,461 endpoints missed hold
before repair, and repair stopped at its buffer limit after 30,238 buffers with
-66.6 ps left (flow). Nearly all of those endpoints were scan inputs. The chains
had been stitched by location, so consecutive flops sat on different leaves,
and a shift from one flop to the next has only its 30 ps clock-to-output delay
to cover the skew between them::

  u_link1.u_wstage.g_slot[1].data_q[431]/CLK    231.5   (launch, FF)
  u_link1.u_wstage.g_slot[6].data_q[431]/SI     263.2   (arrival)
  capture clock 279.0, hold 8.9, uncertainty 8.0, CRPR -15.8     slack -16.9

Fixes (r2)
----------

- Each SRAM gets a clock buffer of its own, a copy of the nearest register
  leaf's buffer that shares its input, so the macro is clocked with the
  registers around it and the leaf keeps its load.
- Once the tree is built, each scan chain visits the flops of one leaf
  together, leaves in the order in which the placed chain first reached them.
  The first and last flops and the ports stay as they were. The clk_core and
  clk_link chains now change leaf 1,951 times in all, against about 47,800
  shifts before.
- The tree is built from SLVT buffers, which brought the insertion delay from
  416 to 442 ps down to 356 to 389 ps. SLVT cells are 2.7% of all cells.

Hold then closed at the repair's 10 ps margin with 26,800 buffers, and setup
was left at -12.2 ps (flow) and -30.1 ps (SS) on the same reset path: the core
reset flop in the east band launches onto ``trn_rd_tvalid`` and
``trn_wr_tready`` on the west edge, and its leaf is one of the latest at 403 ps
against a mean of 335 ps.

Core reset flop one level early (r3)
------------------------------------

The core reset flop now takes its clock from the input of its leaf buffer,
about 25 ps ahead of its neighbours. That is the one timing exception of the
tree, and it is written in ``cts_post.tcl``. Hold repair pads the short reset
paths that it costs.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion (SS)
     - skew
     - setup WNS
     - hold WNS
     - hold buffers
     - cells
   * - r1
     - SRAMs on leaves
     - 416-442 ps
     - 27 ps
     - -107.2 ps (SS)
     - -66.6 ps (flow)
     - 30,238 (limit)
     - 171,626
   * - r2
     - SRAM buffers, chains by leaf, SLVT tree
     - 356-389 ps
     - 33 ps
     - -12.2 ps (flow), -30.1 ps (SS)
     - +10.0 ps (flow), +8.2 ps (FF)
     - 26,800
     - 168,029
   * - r3
     - core reset flop one level early
     - 356-389 ps
     - 33 ps
     - +9.3 ps (flow)
     - +10.0 ps (flow)
     - 26,957
     - about 168,000
   * - r4
     - r3 with a skew bound of 25 ps
     - 370-397 ps
     - 26 ps
     - +2.7 ps (flow)
     - +0.2 ps (flow)
     - 30,525
     - not counted

A tighter skew bound (r4) did not save hold buffers: the tree's own skew fell
by 7 ps, the insertion delay rose by 14 ps, and the 5% derates act on the
whole insertion delay, so the hold window between two leaves barely moved.
The bound stays at 50 ps.

Open points
-----------

- The insertion delay is 356 to 389 ps at SS without derates, above the 350 ps
  target for clk_core. The far registers are 330 um of trunk from the east root.
- One clk_core chain could be followed only for its first 4,357 of 7,980 flops:
  behind ``u_xbar.gen_link[3].read_pointer`` the placement repair had rebuilt the
  logic on the flop's output, so its successor is not found through buffers and
  inverters. The rest of that chain keeps its placed order and is still intact.
- Hold repair adds about 27,000 buffers at the tree and 11,000 more at global
  routing. Of the endpoints they serve after global routing, 8,317 are D pins,
  3,545 scan inputs, about 4,900 gate inputs and 501 SRAM inputs.
