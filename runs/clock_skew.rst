Clock skew on the routed layouts
================================

Runs r9 to r15 take the frozen RTL through the whole flow and look for the
cause of the skew that the project's clock-tree check (``make
check-clock-tree``, ``scripts/clock_tree.tcl``) reads on the routed layout.
That check times the final DEF with its extracted SPEF, one corner and mode a
run, without derates or uncertainty, and takes the worst register pair that a
path joins. Its target is 80 ps within each clock and across clk_core, clk_link
and clk_cmd, and 350 ps (clk_core) and 420 ps (divided clocks) of insertion.

The tree builder reports 36.9 ps of skew on clk_core and 349.7 to 386.6 ps of
insertion on estimated wires in every run below, since all build on r9's
placement. The routed trees are another matter.

.. list-table:: func mode, SS corner, routed and extracted
   :header-rows: 1

   * - run
     - change
     - clk_core insertion (latest sink)
     - clk_core setup / hold skew
     - clk_link hold skew
     - router's skew, clk_core / clk_link
   * - r9
     - SRAM clock buffers copy the leaf buffer beside the leaf
     - 478.9 ps (a reorder SRAM)
     - 114.7 / 129.6 ps
     - 83.6 ps
     -
   * - r10
     - SRAM clock buffers (BUFx6f) at the SRAM pins
     - 466.2 ps (a crossbar register)
     - 107.4 / 120.2 ps
     - 83.6 ps
     - 117.8 / 100.5 ps
   * - r12
     - r10, with every clock net held to 1.2 times its spanning tree in routing
     - 466.2 ps
     - 107.3 / 120.2 ps
     - 83.6 ps
     - 117.8 / 100.5 ps
   * - r14
     - SRAM clock buffers BUFx12f beside the leaf
     - 449.4 ps (a crossbar register)
     - 94.3 / 103.1 ps
     - 83.0 ps
     - 104.8 / 97.6 ps
   * - r16
     - r14 with no BUFx2 in the tree
     - 422.5 ps (a crossbar register)
     - 80.0 / 74.4 ps
     - 123.5 ps
     - 84.5 / 117.6 ps

What each run showed
--------------------

r9: the latest clk_core sink was ``u_rob.gen_bank[1].u_low.u_macro/clk``. Its
buffer was a copy of a small leaf buffer (BUFx2 for four of the eight reorder
SRAMs) and drove 14 to 50 um of wire to the pin, so the SRAM was clocked up to
115 ps after the registers it feeds.

r10 moved the buffers to the pins. The SRAMs were no longer the latest sinks,
but the leaves' parents now carried the wire to the pins: the path to
``u_xbar.gen_link[0].write_pointer`` shows it::

  clkbuf_6_2__f_clk_core/Y (BUFx12f)   fanout 4   73.5 fF   40.0 ps   278.9
  clkbuf_7_4__f_clk_core/Y (BUFx12f)   fanout 10  66.9 fF   70.0 ps   348.9
  clkbuf_leaf_48_clk_core/Y (BUFx4)    fanout 14  26.5 fF   99.8 ps   448.6

r11 and r12 tested the record of run r6, that detailed routing stretches clock
nets round the reorder macros' pin edges. The router's repair of the routed
tree (r11) and a length bound on every clock net (r12) left the routed skew
exactly as in r10, so stretched clock nets are not what sets it on these
layouts; the length bound was dropped again. r13, a tree repair on estimated
wires after the SRAM buffers were placed, undid its only round (57.4 ps against
54.7 ps) and was stopped.

r14 keeps the buffers beside the leaves, as r9, but makes them BUFx12f. Skew
fell by 20 and 26 ps against r9 and setup slack after the routed repair rose
from +10.5 to +20.5 ps. The router's repair of the routed tree, which the flow
now runs ahead of the timing repair, found a round that took clk_core to
86.7 ps but clk_link to 104.8 ps and hold to -27.8 ps, and undid it; r15,
which judged the same repair by skew alone, built the same round and undid it
too, and was stopped.

r14's latest clk_core register, ``u_xbar.gen_bank[0].u_arbiter.mask[3]`` at
449.4 ps, hangs on the same branch as r10's: ``clkbuf_7_4__f_clk_core`` (fanout
10, 62.1 fF, 64.7 ps) feeds ``clkbuf_leaf_49_clk_core``, a BUFx4 whose input
wire and cell take 104.3 ps. The tree builder had used 801 BUFx2 in the tree.
r16 left BUFx2 out of the buffer list: clk_core met 80 ps (80.0 and 74.4 ps),
but clk_link's hold skew rose to 123.5 ps at the gated branch of
``u_link3.g_out[1]``, where one BUFx6f stands at the end of a 74.7 fF net from
the branch root and takes 123.4 ps with its wire. Setup slack after the routed
repair fell to +5.7 ps. r16 is not taken: it trades one clock's miss for a
larger one on the other.

What stays open
---------------

The targets are missed on r14: clk_core skew 94.3 and 103.1 ps, clk_link hold
skew 83.0 ps, clk_core insertion 449.4 ps against 350 ps and clk_link 435.8 ps
against 420 ps. The routed tree is about 70 ps more skewed than the tree
builder's estimate; on r10 the difference sat in overloaded branch buffers far
from the root. The next change to try, untested so far, is a tree built on
wire values nearer the routed ones: the estimate prices clock wires on M5
(``set_wire_rc -clock -layer M5``), while leaf nets reach their pins through
M2 to M4.
