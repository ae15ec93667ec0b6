Closing fixes on the routed design, runs r28 to r31
====================================================

Run r27's sign-off left three kinds of miss that the flow could reach: two pins
over the 320 ps slew limit at every corner, shift-mode hold at FF on twelve ring
inputs (-13.9 ps), and, by our own timing, three SRAM clock pins over the 60 ps
clock slew limit at TT (64.5 ps). This record follows each to its cause and fix
on four layouts.

All four start from r27's synthesized netlist (119,228 cells) on 8 threads. r28
and r29 are placed afresh; r30 and r31 reuse r29's placement, byte for byte, and
redo the clock tree and the later stages. r31 is the flow of commit afb64a3 and
is the layout judged below; r28 to r30 had the trial versions that the commits
before it describe.

scan_en tree (electrical, slew)
-------------------------------

Cause. The ``scan_en`` tree is built at placement and marked dont_touch, so no
later repair touches it. Its stages were sized on the placement estimate, about
32 ohm a micron, but routed and extracted its wires cost about three times that,
vias included: the net from ``scan_en_buf_region_2_3`` to ``scan_en_buf_region_2_2``
on r27 ran 73 um (mostly M5, 137 vias), had 7.08 kOhm and 52.6 fF, and read 476 ps
at its end by the router's extraction (451.8 ps by sign-off's). Its leaves of 130
SE pins read 300 to 307 ps.

Fix. Leaves take 100 pins within 32 um, and no hop above the leaves is longer than
45 um. r28 chained each row east to west with repeaters, but a repeater that falls
on a macro moves to its edge, so the hop across the two middle macro columns
stayed 72 um straight, and the router took it 217 to 330 um round them: 424 ps at
``scan_en_buf_region_2_2/A`` (sign-off: 413.0 ps). r29 joins the region buffers
and the root by a minimum spanning tree whose hops take L-shaped ways clear of
the macros, with repeaters along them. Placement log of r29 and r31::

  Scan enable: 52200 SE pins, 548 leaf, 84 branch, 18 region, 24 hop and 1 root buffer, marked dont_touch

The floorplan check on r31: 675 buffers, up to 28 deep, worst SE slew on the
placement estimate 181.7 ps. The routed repair of r29 and r31 ends with no pin
past a library limit, and sign-off's electrical check on r31 finds no slew miss.

The other r27 slew miss, ``load_slew93273/A`` (413.7 ps), was a repair buffer
chain crossing two macro columns; r28 to r31 place differently and have no such
pin.

SRAM clock pins (clock slew at TT)
----------------------------------

Cause. Each SRAM clock pin hangs on a ``BUFx12f`` of its own beside the leaf of its
nearest register. On r27 four reorder bank pins lay 53 to 56 um from their
leaves, and their slew read 53.5 to 64.5 ps at TT by the router's extraction.

Fix. A pin more than 25 um from its leaf gets the buffer on the way to it, 25 um
short (r28, r29, r31). r30 instead kept the buffer at the leaf and added a second
one 20 um short of the pin: the SRAM of bank 2 became the latest clk_core sink,
414.5 ps at SS, and clk_core skew rose to 115.1 ps (setup) and 118.1 ps (hold),
so that form was dropped. On r31 no clock pin of a register or SRAM reads over
57.7 ps at TT by the router's extraction (``u_rob.gen_fifo[0].data[154]``); sign-off's
clocks check, which reads this, has not run on r31 (below). The same measure on r14
reads 72.6 ps at ``u_rob.gen_fifo[1].data[142]``, where sign-off read 70.86 ps, and finds
the same 7 pins over 60 ps.

Shift-mode hold
---------------

Cause. In shift the test clock reaches the clk_link registers through the divider
gate and the ring registers through the ring clock mux, and ports count from its
mean register arrival. The functional constraints keep those crossings on other
clocks, so the functional hold repair never sees them. r28's sign-off failed
``u_ring.u_acknowledge_sync.stage`` D by 4.3 ps at FF, four clk_link input ports
into ``u_link1.pin_data`` by up to 1.3 ps at FF, and one into ``u_link3.pin_data``
by 0.8 ps at SS.

Fix. After the routed repair, a session of its own times shift mode at SS and FF
on extracted wires; each register input under 8 ps gets a ``BUFx2`` chain, one
for each 8 ps missed, unless its functional setup slack at SS is under 100 ps. A
first form at 4 ps left out the D pins of scan flops and the ports, on the
reasoning that scan flops take SI in shift; sign-off times their D pins too, so
r28 to r30 got no padding. The router's timing read the r28 paths 1.6 to 3.4 ps
better than sign-off (ring input -2.7 against -4.3 ps, ports +1.5 to +2.1 against
-1.3 to -0.8 ps), hence the margin of 8 ps. r31's log::

  Shift hold: 528 buffers before 448 register inputs, 15 left alone

The 15 left alone are ``trn_wr_tdata`` and ``trn_rd_tready`` inputs at 5.6 to
8.0 ps of shift hold slack, whose functional setup slack is 70 to 98 ps.

Results
-------

Sign-off ``--only slack,electrical`` on each layout where it ran, and our own
timing (``make check-clock-tree``, clock pin slew at TT) on the router's
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r28
     - r31
   * - setup, SS (sign-off)
     - +72.1 ps
     - +12.6 ps
     - +2.1 ps (``trn_wr_tdata[498]``)
   * - hold, func FF (sign-off)
     - +4.9 ps
     - +9.1 ps
     - +5.8 ps
   * - hold, shift FF (sign-off)
     - -13.9 ps, 12 ends
     - -4.3 ps, 7 ends
     - +5.8 ps
   * - hold, shift SS (sign-off)
     - +12.8 ps
     - -0.8 ps, 1 end
     - +20.3 ps
   * - pins over the slew limit (sign-off)
     - 2
     - 1
     - 0
   * - worst clock pin slew, TT
     - 64.5 ps (SRAM)
     -
     - 57.7 ps (register)
   * - clk_core insertion, SS
     - 359.2 ps
     - 391.5 ps
     - 385.2 ps
   * - clk_core skew, SS (setup, hold)
     - 68.1, 68.0 ps
     - 98.4, 98.4 ps
     - 74.8, 76.2 ps
   * - clk_link hold skew, SS
     - 93.7 ps
     - 78.2 ps
     - 66.8 ps
   * - hold buffers (tree stage and global route)
     - 23,823 and 21,316
     - 20,353 and 25,423
     - 22,405 and 13,417

r29 and r30 had the router's extraction only: setup +3.3 and +1.5 ps at the end
of the routed repair, clk_core insertion 385.2 and 414.5 ps.

The worst setup path of r31 is a write data input on the west edge: after the
input buffer it carries ten hold buffers of the functional repair, which pads
every input whose minimum delay of 0 counts from the mean register arrival to a
capture register clocked earlier. r27 had 72 ps in hand on its worst path,
``trn_rd_tready``; r31 has 2.1 ps. Timed at FF alone on r31, the same path keeps
44.1 ps of hold slack, so about four of its eleven buffers are more than hold at FF
asks for. Each corner alone takes its port reference register from its own arrivals
(``u_wr_in.ws_data[392]`` at 182.6 ps at FF, ``u_link2.u_wstage.g_slot[4].data_q[42]``
at 324.9 ps at SS), while the flow times both corners in one session, where the
constraints choose one reference register for both; three of the eleven buffers
came from the repair after global routing. We take that difference for the cause but have not
confirmed it.

A second sign-off run on r31 (``--only`` every check but slack, electrical, the four
that read the timing audits, record, bench, coverage and mutants) passed lock, size,
design, structure, equiv, lvs, grid, placement, crossings, drc, rtl, gatesim (22 of 22),
parasitics, corners, macros, power (109.4 mW at TT, 69.9 mW in the macros, 8.5 mW in
the clock tree), ir (VDD 2.18%, VSS 0.99%) and routing. goals passed its die area and
aspect items and could not judge its three bench figures, since the bench group was
left out of that run; frozen, antenna, rebuilt, levels and faults had nothing to judge.

``make check-scan`` on r31's routed netlist shifts every bit of every chain, with
the padding chains in place. The floorplan and Vt checks pass (SLVT 5.46%,
utilization 64.2%).

What stays open
---------------

- clk_core insertion at SS: 385.2 ps on r31 against 350 ps; the latest registers
  sit behind crossbar entry gates whose subtrees take about 157 ps below the gate.
  Three structures were tried before (``runs/clock_structure.rst``).
- clocks, sdc, constrained and exceptions read sign-off's timing audits, about an
  hour and a half each at this size, one after the other; they have not run on
  r31, and no whole sign-off has judged it.
- Setup margin at SS is thin on r31 (+2.1 ps), at the write data inputs.
