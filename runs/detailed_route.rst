Detailed routing and routed timing
==================================

Run r6 is the first layout that routed clean. It was synthesized afresh from
commit 77e887c with a working-tree change to ``rtl/dsb_bal.sv`` (RTL sha256
6f11d0ce...), placed with the macro rows 0.96 um apart, and taken through the
clock tree and global routing of the earlier records. Placement met setup by
58.4 ps with ideal clocks, the tree and global routing by 7.7 ps, and hold
held at the 10 ps margin with 35,321 hold buffers in all.

Detailed routing
----------------

Detailed routing on 8 threads took 40 minutes and closed with no violation
after 24 iterations. It converged more slowly than r3's (35 violations after
7 rounds), and what held it up was always the same place: net-to-net shorts on
M6 beside the pin edges of the bank macros (x = 108 to 144 um and 192 to
204 um), where the row gap meets the channels.

.. list-table::
   :header-rows: 1

   * - iteration
     - r3
     - r6
     - r8 (r6 with M2 to M4 blocked in the gaps)
   * - 0
     - 37,254
     - 180,470
     - 191,490
   * - 1
     - 17,659
     - 60,012
     - 75,955
   * - 2
     - 14,136
     - 20,005
     - 28,205
   * - 7
     - 35 (end)
     - 937
     - stopped
   * - 24
     -
     - 0
     -

Run r7 (another router seed) followed r6 within 2% over its first iterations,
and run r8 showed that the gaps were not the cause. Both were stopped once r6
had closed, and the blockage of r8 is not part of the flow. No antenna
violation was reported.

Routed timing
-------------

The flow's own extraction of r6, timed one corner at a time, moved far from
the global-route estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - global route (flow)
     - r6 extracted
     - r6e after routed repair
   * - setup WNS (SS)
     - +7.7 ps
     - -138.7 ps (46 ends)
     - +0.5 ps
   * - setup TNS (SS)
     - 0
     - -1,712 ps
     - 0
   * - hold WNS (SS / FF)
     - +10.0 ps
     - -73.0 / -116.4 ps
     - +5.0 ps
   * - pins past slew or load limits
     -
     - 183
     - 25

The failing setup ends are SRAM write data (``u_rob.gen_bank[0].u_low.u_macro/wd_in[59]``
and others) and the failing hold ends are crossbar entries and link output
registers. Both come from the clock tree: at FF the clock arrivals spread from
201 to 406 ps, where the tree had been built with 43 ps of skew. The gated
branch of ``u_xbar.gen_link[2].gen_entry[0]`` shows it::

  clkbuf_0_u_xbar__00008_/Y      (BUFx8)   fanout 4   92.2 fF          179.7
  clkbuf_2_3__f_u_xbar__00008_/Y (BUFx6f)  fanout 2   15.5 fF  197.6   377.2

Its net was routed with 450 um of M5 and M6 for four sinks, twice its span.
The global router had dropped the non-default rule of several clock nets to
ease congestion (GRT-0273), and detailed routing then took the clock nets
round the crowded pin edges like any other net.

Run r6e takes r6's routed database through the router's own repair on
extracted wires (``repair_routed_timing`` with rerouting, 42 rounds, 24 minutes
on 4 threads), then fill, the final report and the GDS. The hook
``tools/route_repair.tcl`` puts the same step into the flow after detailed routing;
r6e ran it as a separate step on r6's database, so the flow itself has not yet
run it. Routing the clock nets first, or keeping their rule, should remove the
cause, and is the next change to try.
