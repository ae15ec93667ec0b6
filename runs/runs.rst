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
   * - r9
     - final DEF and GDS; whole sign-off stopped after 16 checks (see sign-off)
     - +10.5 ps (router's extraction)
     - 0
     - +5.4 ps
     - 250 tracks on 225 edges
     - 0
     - 54,940 um2, 64%
     - clock skew, sign-off
   * - r10
     - final DEF and GDS (SRAM clock buffers at the pins)
     - +2.3 ps (router's extraction)
     - 0
     - +5.4 ps
     - 213 tracks on 198 edges
     - 0
     - 54,713 um2, 63%
     - clock skew
   * - r11
     - final DEF and GDS (r10 with the routed tree repair)
     - +7.3 ps (router's extraction)
     - 0
     - +5.4 ps
     - as r10
     - 0
     - as r10
     - clock skew
   * - r12
     - final DEF and GDS (r11 with clock nets held short)
     - +7.3 ps (router's extraction)
     - 0
     - +5.4 ps
     - 213 tracks on 198 edges
     - 0
     - 54,714 um2, 63%
     - clock skew
   * - r13
     - clock tree, stopped (tree repair after the SRAM buffers)
     -
     -
     -
     -
     -
     -
     - clock skew
   * - r14
     - final DEF and GDS; whole sign-off (strong SRAM clock buffers at the leaves)
     - +20.5 ps (router's extraction)
     - 0
     - +5.6 ps
     - 190 tracks on 174 edges
     - 0
     - 54,768 um2, 64%
     - clock skew, sign-off
   * - r15
     - detailed route, stopped (r14 with the tree repair judged by skew)
     -
     -
     -
     - as r14
     -
     -
     - clock skew
   * - r16
     - final DEF and GDS (r14 with no BUFx2 in the clock tree)
     - +5.7 ps (router's extraction)
     - 0
     - +5.0 ps
     -
     - 0
     -
     - clock skew
   * - r17
     - final DEF and GDS (r14 with the ring clock mux three levels up the tree)
     - +12.8 ps (router's extraction)
     - 0
     - +5.3 ps
     -
     - 0
     -
     - sign-off
   * - r18
     - final DEF and GDS (r17 with buffers on trn_rd_tready and scan_out[7])
     - +0.5 ps (router's extraction)
     - 0
     - +5.25 ps
     -
     - 0
     -
     - sign-off
   * - r19
     - clock tree (flow of commit ab18982, chains by clock domain)
     - +9.5 ps
     - 0
     - +10.0 ps
     -
     -
     - 165,151 cells
     - scan chains
   * - r20
     - clock tree (balanced chains, ``scan_en`` leaves of 160 pins)
     - +12.7 ps
     - 0
     - +10.0 ps
     -
     -
     -
     - scan chains
   * - r21
     - clock tree (balanced chains and the designed ``scan_en`` tree)
     - +9.4 ps
     - 0
     - +10.0 ps
     -
     -
     - 165,376 cells
     - scan chains
   * - r22
     - detailed route, stopped (clock gates may be copied; none was, with ICG* still barred)
     - +1.5 ps (clock tree)
     - 0
     - +6.3 ps
     -
     -
     -
     - clock structure
   * - r23
     - detailed route, stopped (clk_core through the ring mux in the flow's constraints)
     - -2,988.4 ps (clock tree)
     - -707,084 ps
     - +0.3 ps
     -
     -
     -
     - clock structure
   * - r24
     - final DEF (clock gates sized, no BUFx2, ring mux placed; 430 port buffers by a too strict rule)
     - +6.8 ps (router's extraction)
     - 0
     - +5.1 ps
     - 119 tracks
     - 0
     - 63.9%
     - clock structure
   * - r25
     - final DEF and GDS (r24 with the port buffer rule fixed: 104)
     - +30.3 ps (router's extraction)
     - 0
     - +5.5 ps
     - 73 tracks
     - 0
     - 63.6%
     - clock structure
   * - r26
     - final DEF (r25 with clock nets held to M4 to M7)
     - +45.0 ps (router's extraction)
     - 0
     - +5.1 ps
     - 129 tracks
     - 0
     - 63.9%
     - clock structure
   * - r27
     - final DEF and GDS by ``make signoff`` (commit 50da6c4: balanced chains, clock structure, port buffers); whole sign-off
     - +72.1 ps (sign-off, SS)
     - 0
     - +4.9 ps (sign-off, func FF); -13.9 ps (shift FF)
     - 133 tracks (from 24,364)
     - 0
     - 64.9%
     - clock structure, scan chains, sign-off
   * - r28
     - final DEF and GDS (scan_en rows chained with repeaters, SRAM clock buffers moved towards their pins); sign-off slack and electrical
     - +12.6 ps (sign-off, SS)
     - 0
     - -4.3 ps (sign-off, shift FF)
     - 257 tracks (from 11,028)
     - 0
     - 65%
     - closing fixes
   * - r29
     - final DEF and GDS (scan_en tree round the macros)
     - +3.3 ps (router's extraction)
     - 0
     - +5.3 ps
     - 198 tracks (from 11,164)
     - 0
     - 64%
     - closing fixes
   * - r30
     - final DEF and GDS (r29's placement, a second SRAM clock buffer at the pin)
     - +1.5 ps (router's extraction)
     - 0
     - +5.1 ps
     - 246 tracks (from 13,087)
     - 0
     - 64%
     - closing fixes
   * - r31
     - final DEF and GDS (r29's placement, commit afb64a3: shift hold padding); whole sign-off, rebuilt byte for byte by ``make signoff`` at d619335
     - +2.1 ps (sign-off, SS)
     - 0
     - +5.8 ps (sign-off, func FF and shift FF)
     - 198 tracks (from 11,164)
     - 0
     - 64.2%
     - closing fixes, sign-off
   * - r32
     - clock tree (r31 with the builder's gate copies allowed); no copy made, the tree equal to r31's
     -
     -
     -
     -
     -
     -
     - clock insertion
   * - r33
     - global route (estimates from the extraction rules)
     - +19.2 ps
     - 0
     - +6.8 ps
     - 175 tracks
     -
     - 63.0%
     - clock insertion
   * - r34
     - global route (r33 with clk_core, clk_link and clk_cmd gates copied, 64 registers a copy)
     - +35.2 ps
     - 0
     - +6.7 ps
     - 148 tracks
     -
     - 63.6%
     - clock insertion
   * - r35
     - clock tree only (r34 with buffers at most 50 um apart)
     -
     -
     -
     -
     -
     -
     - clock insertion
   * - r36
     - clock tree only (r34 with leaf clusters of 24 sinks and 25 um)
     -
     -
     -
     -
     -
     -
     - clock insertion
   * - r37
     - clock tree only (r34 with a rule on every trunk level); tree equal to r34's
     -
     -
     -
     -
     -
     -
     - clock insertion
   * - r38
     - detailed route, stopped in the shift hold pass (r34 with double-width trunks on M5 to M7 and a BUFx24 root)
     - +18.5 ps
     - 0
     - +6.2 ps
     - 184 tracks
     -
     - 63.3%
     - clock insertion
   * - r39
     - global route (r38 with the HB delay cells for hold)
     - +21.9 ps
     - 0
     - +6.6 ps
     - 173 tracks
     -
     - 62.4%
     - clock insertion
   * - r40
     - global route (r39 without the BUFx24 root)
     - +15.8 ps
     - 0
     - +7.4 ps
     - 157 tracks
     -
     - 62.3%
     - clock insertion
   * - r41
     - global route (r40 with 32 registers a copy)
     - +14.4 ps
     - 0
     - +6.4 ps
     - 265 tracks
     -
     - 62.7%
     - clock insertion
   * - r42
     - detailed route; final report stopped (one short left by the shift hold edit); r41 with the functional inputs asynchronous in shift
     - +20.9 ps (router's extraction, SS alone)
     - 0
     - +7.1 ps (router's extraction, FF alone)
     - 261 tracks
     - 1
     - 62.8%
     - clock insertion
   * - r43
     - global route (r42 with the data gates placed and fixed at their groups)
     - +9.7 ps
     - 0
     - +7.4 ps
     - 193 tracks
     -
     - 63.2%
     - clock insertion
   * - r44
     - global route (r42 with only the clk_core gates copied)
     - +19.8 ps
     - 0
     - +6.2 ps
     - 201 tracks
     -
     - 62.6%
     - clock insertion
   * - r45
     - final DEF (r44 routed, with the shift pass reading setup first)
     - +23.2 ps (router's extraction, SS alone)
     - 0
     - +0.2 ps (router's extraction, FF alone)
     - 201 tracks
     - 0
     - 62.7%
     - clock insertion
   * - r46
     - detailed route, stopped in the shift hold pass (r45 with the functional outputs asynchronous in shift; a scan output's port buffer is dont_touch)
     -
     -
     -
     -
     -
     -
     - clock insertion
   * - r47
     - final DEF and GDS (r42 with the tree evened out by skew before the repair, and only SI, SRAM and scan output padding in shift)
     - +4.0 ps (router's extraction, SS alone); +20.0 ps at global route
     - 0
     - +5.7 ps (router's extraction, FF alone)
     - 207 tracks
     - 0
     - 62.7%
     - clock insertion
   * - r48
     - global route (r42 with the builder's skew bound at 35 ps)
     - +22.6 ps
     - 0
     - +7.6 ps
     - 236 tracks
     -
     - 62.9%
     - clock insertion
   * - r49
     - final DEF and GDS (r47's route stage with the dont-use list in the routed repair)
     - +12.0 ps (router's extraction, SS alone)
     - 0
     - +6.5 ps (router's extraction, FF alone)
     - 207 tracks
     - 0
     - 62.7%
     - clock insertion
   * - r50
     - final DEF and GDS (``make gds`` of commit 574b5b8, from synthesis)
     - +12.5 ps (router's extraction)
     - 0
     - -3.8 ps (sign-off, FF, both modes: 28 endpoints)
     - 207 tracks
     - 0
     - 30,244 um2
     - SRAM hold
   * - r51
     - final DEF and GDS; sign-off's timing (r50's route stage with 15 ps more hold margin at the SRAM inputs)
     - +14.1 ps (sign-off, SS); +2.7 ps (router's extraction)
     - 0
     - -2.6 ps (sign-off, FF, functional: 5 registers of ``u_link3``)
     - 207 tracks
     - 0
     - 30,261 um2
     - SRAM hold
   * - r52
     - final DEF and GDS (r50's route stage with the hold ECO by the kit's extraction)
     - +18.2 ps (sign-off, SS); +12.5 ps (router's extraction)
     - 0
     - +3.0 ps (sign-off, FF, both modes)
     - 207 tracks
     - 0
     - 30,250 um2
     - SRAM hold, sign-off

Runs r1 to r4 use commit 43f78b3 (RTL sha256 293173c7...). Runs r5 to r8
and r6e use commit 77e887c with a working-tree change to ``rtl/dsb_bal.sv``
(RTL sha256 6f11d0ce...), synthesized afresh. The RTL moved on to e27429a
(sha256 c590d0e9...) while r6 was routed.

Runs r9 to r18 start from the frozen RTL, commit e27429a, synthesized afresh
(119,228 cells) and placed once with the flow of commit dec71dc on 8 threads;
r10 to r18 reuse r9's placement and redo the later stages. r9 has the flow of
dec71dc, r14 that of commit 4e5faa9, and r10 to r13 and r15 the trials between
them that the clock skew record describes; r16 is r14 with a shorter buffer list, and r17 and r18 try the sign-off record's fixes for shift-mode hold and port buffers; none of r15 to r18 is in the committed flow. On 8 threads each run took 12 to
15 minutes from synthesis to GDS, about 8 of them in detailed routing and the
repair on extracted wires. WNS and hold for r9 to r18 are the last figures of
that repair. ``make gds DSB_THREADS=8`` at commit 4e5faa9, from the same
placement, gave a final DEF and netlist byte for byte equal to r14's.

Runs r19 to r21 start from a synthesized netlist of the frozen RTL (119,228 cells), run on
4 threads and stop after the clock tree. r19 is the flow before the balanced chains, as a
reference, and r21 that of the commit that adds the ``scan_en`` tree; r20 was a trial
between them.

Runs r22, r24, r25 and r26 reuse the placement of r14, rebuilt byte for byte with the
flow of the clock structure commits, and redo the clock tree and the later stages on 8
threads; r23 was synthesized and placed again under its changed constraints. Their
overflow is what global routing left after its own rerouting; r26 started that rerouting
from 22,650 tracks over capacity, r25 from 9,075.

Run r27 is the layout of ``make signoff`` from a clean checkout of commit 50da6c4, synthesized
and placed afresh on 8 threads with the balanced scan chains, the ``scan_en`` tree, the clock
structure and the port buffers together. Its WNS and hold are sign-off's.

Runs r28 to r31 start from r27's synthesized netlist on 8 threads. r28 and r29 were placed
afresh; r30 and r31 reuse r29's placement and redo the clock tree and the later stages.
r29's placed DEF equals r31's byte for byte, and r31 is the flow of commit afb64a3. Their
WNS and hold are sign-off's where marked, else the last figures of the repair on the
router's extraction; DRC is the router's count after its last round.

``make signoff`` from a clean checkout of commit d619335 built r31 again from r27's
synthesized netlist (its inputs unchanged since) in 15 minutes on 8 threads, with placed
and final DEF byte for byte equal to r31's, and its whole sign-off judged it
(``runs/signoff.rst``); r31's WNS and hold are that run's.

Runs r32 to r49 start from r31's placement, rebuilt from a clean checkout of commit
d127ecc and equal to r31's, and redo the clock tree and the later stages on 8 threads;
r35 to r37 built the tree alone on 4 threads. Their WNS and hold at global route are the
last figures of the flow's repair there, on both corners with the extraction rules;
where marked, they come from our own timing of the routed layout, one corner a session,
on the router's extraction. runs/clock_insertion.rst records them.

Run r50 is ``make gds DSB_THREADS=8`` from a clean checkout of commit 574b5b8, synthesized,
placed and routed afresh; its hold buffers and sign-off's hold misses equal r49's. Runs r51
and r52 take r50's global route and redo the later stages on 8 threads, r51 with the flow
of commit fc5b9e8 and r52 with that of commit 3fee7e7. Their areas are the standard-cell
area without taps and fillers, sign-off's for r50 and our count of the final DEF for r51
and r52, by the same rule that gives sign-off's figure on r50. runs/sram_hold.rst records
the three.
