Layout runs
===========

Each run starts from the trial placement or from synthesis, with the flow of
its time. WNS and TNS are setup at the slow corner, hold is the worst hold
slack over both corners, both as the flow's repair reads them with estimated
or global-route wires, unless marked. Overflow counts the tracks over the
global router's adjusted capacity after repair. DRC counts the detailed
router's violations. Area is the standard-cell area that the flow reports
(without macros) and the core utilization.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r1
     - clock tree
     - -107.2 ps (SS alone)
     - -186.9 ps
     - -66.6 ps
     -
     -
     - 171,626 cells
     - clock tree
   * - r2
     - clock tree
     - -12.2 ps
     - -20 ps
     - +10.0 ps
     -
     -
     - 168,029 cells
     - clock tree
   * - r3
     - detailed route; final report stopped (3 shorts)
     - +0.2 ps (global route)
     - 0
     - +10.0 ps
     - 423 tracks on stock 0.25: GRT-0232 at 26,796
     - 35
     - 55,150 um2, 64%
     - clock tree, global routing, macro rows
   * - r4
     - clock tree (skew bound 25 ps)
     - +2.7 ps
     - 0
     - +0.2 ps
     -
     -
     - 30,525 hold buffers
     - clock tree
   * - r5
     - global route stopped (DRT-0073, pins off track)
     - +3.1 ps (clock tree)
     - 0
     - +10.0 ps
     -
     -
     -
     - macro rows
   * - r6
     - final DEF and GDS; full sign-off
     - -138.7 ps (extracted, SS alone); +7.7 ps at global route
     - -1,712 ps
     - -116.4 ps (extracted, FF alone)
     - 535 tracks on 500 edges
     - 0
     - 54,680 um2, 63%
     - macro rows, detailed routing, sign-off
   * - r7
     - detailed route, stopped (r6 with another router seed)
     -
     -
     -
     - as r6
     - 58,947 at iteration 1
     -
     - detailed routing
   * - r8
     - detailed route, stopped (M2 to M4 blocked in the macro gaps)
     - +12.1 ps (global route)
     - 0
     - +10.1 ps
     - 884 tracks on 884 edges
     - 28,205 at iteration 2
     -
     - detailed routing
   * - r6e
     - routed repair of r6, final DEF and GDS
     - +0.5 ps (router's extraction)
     - 0
     - +5.0 ps
     - as r6
     - 0
     - 55,041 um2, 64%
     - detailed routing, sign-off

Runs r1 to r4 use commit 43f78b3 (RTL sha256 293173c7...). Runs r5 to r8
and r6e use commit 77e887c with a working-tree change to ``rtl/dsb_bal.sv``
(RTL sha256 6f11d0ce...), synthesized afresh. The RTL moved on to e27429a
(sha256 c590d0e9...) while r6 was routed.
