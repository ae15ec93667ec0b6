Trial placement
===============

The trial placement takes the full-size netlist (118,957 cells, 51,477 flops)
through the floorplan, scan swap, global placement, scan stitching, detailed
placement and setup repair at the slow corner. The core is 321.84 x 267.84 um
(86,202 um2) at 53.1% utilization and 1.202:1. Setup is read with ideal clocks,
estimated wires, scan flops, clock gates, 5% derates (10% on the macros) and the
3% uncertainty.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS
     - clk_link WNS
     - clk_cmd WNS
     - clk_ring WNS
     - cause of the worst path
   * - first placement
     - -255 to -820 ps
     - failing
     - met
     - met
     - floorplan step and repair ran without the dont-use list, so 112,000
       cells were swapped to RVT and the smallest drives
   * - dont-use list in every hook
     - -71.1 ps (62 endpoints, TNS -1,295 ps)
     - met
     - met
     - met
     - ``trn_rd_tvalid`` reset gate driven from the core reset synchronizer in
       the east band; xbar skid read pointer to the bank write data
   * - channel blockages lifted before legalization
     - +28.2 ps
     - +154 ps
     - +711 ps
     - +1,798 ps
     - same reset gate, now met by placement alone

The legalizer treats a partial placement blockage as a full one and had emptied
the bank channels, so the bank write registers sat beside the channels and the
crossbar's skid read pointer reached 512 multiplexers across the macro row. The
channel blockages now steer global placement only and are removed before
legalization.

The worst clk_core path is ``u_crg.u_core_reset.q`` through the reset AND to
``trn_rd_tvalid`` on the west edge, a wire across the whole core. It meets with
28 ps to spare. A copy of the core reset synchronizer beside the transport pins
would remove the exposure, and is listed for the RTL freeze. The next paths
(+43 ps) are the ROB release loop.

The placed netlist is proved equal to the RTL by the equivalence check in
functional mode (``scan_en`` at 0, scan outputs left out). The floorplan check
passes all ten items, and fails as it should with ``trn_rd_tvalid`` moved to the
east edge in a scratch copy of the DEF. SLVT cells are 3.2% of all cells.

Scan chains follow the clock domains, so they are unequal: one clk_cmd chain of
645 flops, four clk_core chains of about 7,980, two clk_link chains of about
9,369 and one clk_ring chain of 160. ``scan_en`` has a buffer tree of 4,777
repeaters.
