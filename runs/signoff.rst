Sign-off of the routed layout
=============================

Whole run
---------

The whole sign-off ran on layout run r14 (frozen RTL e27429a, flow of commit
4e5faa9, both modes, every corner)::

  signoff run signoff/dsb.toml -D work=build/r14 -j 4 --out build/so-r14

It read r14's synthesized netlist, final DEF and GDS. The committed flow
rebuilds that layout byte for byte in ``build/dsb`` (``runs/runs.rst``), so the
same run without ``-D`` judges the same files.

It ended in ``SIGNOFF FAIL dsb (not signed off): 22 passed; failed: slack,
clocks, electrical, sdc, constrained, exceptions, record; not applicable:
frozen, antenna, rebuilt, levels, faults`` after 3 hours 40 minutes.

.. list-table:: whole run on r14
   :header-rows: 1

   * - check
     - result
   * - frozen
     - not applicable: the configuration freezes nothing
   * - lock
     - pass: 2 of 2 items passed
   * - rebuilt
     - not applicable: no [[rebuilt]] view is listed
   * - size
     - pass: 2 of 2 items passed
   * - design
     - pass: 14 of 14 items passed
   * - antenna
     - not applicable: the kit has no antenna rules
   * - structure
     - pass: 6 of 6 items passed
   * - bench
     - pass: 14 of 14 items passed
   * - equiv
     - pass: 6 of 6 items passed
   * - coverage
     - pass: 3 of 3 items passed
   * - placement
     - pass: 4 of 4 items passed
   * - gatesim
     - pass: 20 of 20 items passed
   * - rtl
     - pass: 6 of 6 items passed
   * - crossings
     - pass: 6 of 6 items passed
   * - power
     - pass: 4 of 4 items passed
   * - drc
     - pass: 3 of 3 items passed
   * - mutants
     - pass: 2 of 2 items passed
   * - lvs
     - pass: 7 of 7 items passed
   * - grid
     - pass: 7 of 7 items passed
   * - parasitics
     - pass: 3 of 3 items passed
   * - electrical
     - FAIL: 12 of 13 items passed; fails port_buffers
   * - slack
     - FAIL: 39 of 42 items passed; fails hold/shift/SS, hold/shift/TT, hold/shift/FF
   * - corners
     - pass: 11 of 11 items passed
   * - ir
     - pass: 2 of 2 items passed
   * - sdc
     - ERROR: 0 of 1 items passed
   * - exceptions
     - ERROR: 0 of 1 items passed
   * - constrained
     - ERROR: 0 of 1 items passed
   * - clocks
     - ERROR: 0 of 1 items passed
   * - macros
     - pass: 19 of 19 items passed
   * - routing
     - pass: 5 of 5 items passed
   * - levels
     - not applicable: no macro is a hardened block with a gds and no netlist
   * - goals
     - pass: 3 of 3 items passed
   * - faults
     - not applicable: no [[fault]] is listed for this run
   * - record
     - ERROR: 0 of 1 items passed


Of the seven, slack and electrical failed on the layout. clocks, sdc,
constrained and exceptions could not be judged: they read the timing audit of
the functional mode at SS, which had not finished after its 60-minute time-out
(the shift-mode audit, a little smaller, finished). The configuration now
triples every time-out (``patience = 3``). record found no
``runs/signoff.csv``, which a run with ``--record`` writes once the layout's
figures are worth keeping.

The run's figures: setup slack +25.96 ps and hold slack -76.26 ps (the shift
misses below), 178,580 placed cells, cell area 31,061 um2 with 23,421 um2 of
macros in a core of 86,202 um2 (63.5%), 2.56 m of wire on M2 to M7, no router
violation, power 107.0 mW on the bench's workload (69.8 mW of it in the
macros, 6.5 mW in the clock tree), IR drop 2.18% on VDD and 0.99% on VSS, and
no DRC violation beyond the 137,336 markers in rules that stock blocks break
too.

The shift-mode constraints of this run cut hold from the ring inputs without a
maximum delay, which the constrained check refuses; the early run on the
placed layout (``make early``, in CI) caught it, and the ring inputs are now
asynchronous in shift mode with a maximum delay of half the tester's cycle. The
slack figures below are unchanged by that, since the ring inputs had no hold
check in either version.

A first whole run on r9, the layout of commit dec71dc, passed its first 16
checks (lock, size, design, structure, bench, coverage, equiv, placement,
crossings, lvs, gatesim, rtl, grid, drc, power, mutants) and was stopped after
two hours to judge r14 instead. Its gatesim passed 20 of 20, so the gate-level
``clocks`` run that had failed on r6 after a scan shift passes once both
resets follow the shift.

What failed, and why
--------------------

Hold in shift mode, at every corner::

  fail hold/shift/SS: -0.076257 ns (at least 0), scan_in[7] to u_ring.ring_out_data[60]$_DFF_P_/SI; 39 of 106027 endpoints miss, by 0.6866 ns in all
  fail hold/shift/TT: -0.067203 ns (at least 0), scan_in[7] to u_ring.ring_out_data[60]$_DFF_P_/SI; 43 of 106027 endpoints miss, by 0.9713 ns in all
  fail hold/shift/FF: -0.062098 ns (at least 0), scan_in[7] to u_ring.ring_out_data[60]$_DFF_P_/SI; 43 of 106027 endpoints miss, by 1.284 ns in all

All misses end in the ring node. In shift mode the ring registers take clk_core
through the ring clock mux, whose clk_core input hangs on a leaf of the clk_core
tree, and a tree of their own behind it: they are clocked at about 452 ps at
SS, about 120 ps after the mean register arrival from which the scan ports
count. Our own timing of r14 in shift mode at SS (same SDC and SPEF) lists 35
misses: the one scan path above, 32 answer-value registers, the answer-error
register and the acknowledge synchronizer's first stage. All but the first end
on the D pins of scan flops that take data from clk_link registers (the ring
register handshake), which no scan flop captures while ``scan_en`` is high.

Two trial layouts from r14's placement tried the fix in the flow, and neither
got a sign-off run:

- r17 took the ring mux's clk_core input three buffers up the tree. The scan
  path met at SS; the ring chain's output ``scan_out[7]`` then left early and
  missed output hold by 7.5 ps at SS and 3.4 ps at FF. Setup after the routed
  repair was +12.8 ps with no pin at a limit.
- r18 added buffers on ``trn_rd_tready`` and ``scan_out[7]`` to r17. Shift hold
  then met at SS, and missed by 5.0 ps at FF on the same scan path; setup fell to
  +0.5 ps with three pins at a limit, and the routed clk_core skew rose to
  113.3 ps.

The next fix is r17's tree change with a delay on ``scan_in[7]`` sized for the
fast corner, and, for the D-pin misses, either hold padding in the ring or a
shift-mode exception for scan flops' D pins with its proof; neither is in the
flow yet.

Electrical::

  fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[7], trn_rd_tready

In the placed netlist ``trn_rd_tready`` already drives a gate input directly,
and ``scan_out[7]`` is joined to the ring chain's last flop by the scan
stitching, which runs after the port buffering. The ready input has the
tightest budget of the west port; r18 shows what a buffer there costs.

Project checks on the same layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result on r14
   * - ``make check-floorplan``
     - pass
   * - ``make check-scan``
     - pass: eight chains (645, 4 x 7,980 or 7,981, 9,368, 9,369 and 160 flops),
       every bit checked, with the ring inputs toggling through the shift
   * - ``make check-reset-x``
     - pass
   * - ``make check-clocks``
     - pass
   * - ``make check-vt``
     - pass: SLVT 6.70% of cells, utilization 63.5% (cells 31,347 um2, macros
       23,421 um2, core 86,202 um2)
   * - ``make check-clock-tree``
     - fail in every mode and corner; see below

Clock tree at SS in functional mode: clk_core insertion 449.4 ps (target 350),
clk_link 435.8 ps and clk_cmd 384.6 ps (target 420), skew within clk_core 94.3 ps
(setup) and 103.1 ps (hold), within clk_link 68.2 and 83.0 ps, within clk_cmd 32.6
and 53.8 ps (target 80). At FF, clk_core skew is 77.7 and 83.9 ps and the
insertion delays are within their targets; at TT clk_core is 361.1 ps and its
skew 82.5 and 89.5 ps. ``runs/clock_skew.rst`` gives the diagnosis.

Hand-off views
--------------

``make views`` wrote r14's LEF, netlist, SPEF and a Liberty model for each
corner, each corner in a tool run of its own with ``constraints/func.sdc`` less
its driving cells. Their own reports read setup +20.5 ps at SS (an SRAM write
data pin) and hold -2.8 ps at FF at ``u_link0.pin_data[93]`` from its input,
timed without a port driver. ``handoff/`` holds them compressed.
