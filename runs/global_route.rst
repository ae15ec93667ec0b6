Global routing
==============

Global routing of r3 (the tree of the clock tree record, signals on M2 to M7,
clock trunks on M5 and M6) first stopped with GRT-0232 after the repair that
follows the first route. The router named the cause::

  GRT-1285 5126 nets must cross the edge of the area from (0.0, 0.0) to
  (177.8, 272.2) um, but at these settings the router counts 4989 tracks
  across it, so the route can't finish. Macros there: u_link0.u_tag_mem.u_macro,
  u_link1.u_tag_mem.u_macro, ... and 7 more.

The middle two macros of each reorder row (bank 0 low beside bank 1 high, and
bank 2 low beside bank 3 high) abut, so the two rows form a wall 66 um wide from
y = 52 to 220 um, with the tag macros at the middle of the north and south
edges. Over a macro only M5 to M7 are free, and M6 is the only horizontal layer
among them. The nets that cross are the staging write data for links 1 and 3,
the completion data from those links to the crossbar, and the write and read
data of banks 1 and 3, about 1,000 each. The overflow lay in one band, from the
north edge down over the wall (x = 108 to 216 um):

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - congested gcell edges (stock adjustment)
   * - M2
     - 32.5%
     - 3,286
   * - M3
     - 46.5%
     - 453
   * - M4
     - 48.3%
     - 4,684
   * - M5
     - 43.5%
     - 384
   * - M6
     - 57.4%
     - 12,034
   * - M7
     - 48.5%
     - 311

The stock flow takes a quarter off every layer. On M5 to M7 the supply straps
are already taken out of the resources, and the router reported that every
gcell edge still had free tracks. We kept the margin where pins need it and cut
it above, after trying two settings on the same tree in a scratch run
(global route alone, no repair):

.. list-table::
   :header-rows: 1

   * - adjustment (M2, M3, M4, M5 to M7)
     - overflow, tracks
     - gcell edges
   * - 0.25 on all (stock)
     - 23,606
     - 20,916
   * - 0.30, 0.25, 0.20, 0.10
     - 1,013
     - 1,006
   * - 0.25, 0.25, 0.15, 0.05
     - 355
     - 355

The last setting went into ``routing_layers.tcl``, which the flow sources
before global routing. The flow reads FASTROUTE_TCL only at the floorplan, so
the first try with it there changed nothing. With the new setting, r3 routed
with 372 tracks of overflow on 371 edges before repair and 423 after, each
edge one track over with free tracks left. What remains sits beside the pin
edges of the low macros at the row junction (x = 132 to 144 um and 192 to
204 um) and beside the north tag macros. Repair at global routing then met
setup (+0.2 ps) and hold (+10.0 ps), for 4,775 setup buffers and 11,159 more
hold buffers.

Detailed routing of r3 took 7 minutes on 8 threads and left 35 violations,
all at the reorder macros and the flow state macro (see the macro rows record).
