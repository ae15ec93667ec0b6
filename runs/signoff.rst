Sign-off of the routed layout
=============================

Bench and mutants on commit d127ecc
-----------------------------------

The bench gained checks that every run makes and tests for the survivors of a
second mutant draw (tb/README.rst). The RTL and the layout did not change, and
no whole run has been made with this bench. From clean checkouts, on
2026-12-26::

  signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants [--seed 2]

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - d2ac2fb (bench of release 1.0)
     - d127ecc
   * - bench
     - pass, eleven runs in 39.8 s
     - pass, eleven runs in 42.4 s
   * - coverage
     - pass, lines 100%, branches 98.6%
     - the same
   * - mutants, default draw
     - pass, 29 of 30 (survivor 6) and 19 of 20 (survivor 94)
     - the same
   * - mutants, ``--seed 2``
     - FAIL, 22 of 30 and 18 of 20 (ten survivors)
     - pass, 28 of 30 (survivors 9, 17) and 20 of 20
   * - faults (commit 8ba3b93)
     - no faults listed
     - pass, both planted faults fail the bench

The bench times are from sign-off's bench check on an idle machine, one run
after the other. The whole run on r31 below counted 30 of 30 in the default
draw with the bench of release 1.0; tb/README.rst gives the likely reason
for mutant 6's change of verdict.

The layout was then rebuilt from a clean checkout of d127ecc (``make gds
DSB_THREADS=8``, 20 minutes), and ``signoff run signoff/dsb.toml --only
gatesim -j 8`` passed all 22 items in 46 minutes: the eleven runs pass on the
synthesized and on the final netlist, from three random starts and from all
ones.

Checks on r52
-------------

Layout r52 (runs/sram_hold.rst) was judged at commit 3fee7e7 by the checks that read the
layout, with the machine shared by the project's own checks and a CI rehearsal::

  signoff run signoff/dsb.toml -j 8 --only placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,electrical,equiv,rtl,structure,crossings,gatesim,size,goals --out build/so-r52 --record -D work=build/eco

It started at 01:54 UTC. Its six timing sessions ran one after the other, about 15 to
25 minutes each; the last, functional mode at SS, ended at 03:40. Its lines::

  PASS  size         2 of 2 items passed, 53 s
  PASS  structure    7 of 7 items passed, 94 s
  PASS  equiv        6 of 6 items passed, 599 s
  PASS  lvs          7 of 7 items passed, 1541 s
  PASS  crossings    6 of 6 items passed, 1703 s
  PASS  placement    4 of 4 items passed, 1736 s
  PASS  grid         7 of 7 items passed, 2029 s
  PASS  rtl          6 of 6 items passed, 2866 s
  PASS  drc          3 of 3 items passed, 3507 s
  PASS  gatesim      22 of 22 items passed, 3917 s
  PASS  power        4 of 4 items passed, 4540 s
  PASS  electrical   13 of 13 items passed, 6179 s
  PASS  parasitics   3 of 3 items passed, 6182 s
  PASS  slack        42 of 42 items passed, 6190 s
  PASS  corners      11 of 11 items passed, 6190 s
  PASS  macros       19 of 19 items passed, 6495 s
  PASS  ir           2 of 2 items passed, 6865 s
  PASS  routing      5 of 5 items passed, 8168 s
  ERROR goals        3 of 6 items passed, 0 s
  N/A   record       10 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL dsb (not signed off): 18 passed; failed: goals; not applicable: record; not run: lock, design, bench, coverage, mutants, frozen, antenna, clocks...

It ended at 04:10 in SIGNOFF FAIL on one check, goals: its three items on the die's
area and outline passed, and its three on the bench's bandwidth and latency had no
figure, since the bench check was not in the run. They passed in the whole run on r31,
on the same RTL and bench. Slack passed all 42 items: setup +18.2 ps at SS in functional
mode (``trn_wr_tdata[367]`` to ``u_wr_in.pin_data[367]``), +618.6 ps in shift mode, and
hold +3.0 ps at FF in both modes (``u_xbar.gen_link[0].gen_entry[1].data[229]`` to
``u_rob.gen_bank[0].u_low.u_macro``). Power on the workload at TT is 113.8 mW, 69.9 mW of
it in the macros and 15.3 mW in the clock tree (r31: 109.4, 69.9 and 8.5 mW); IR drop is
2.18% on VDD and 0.99% on VSS; DRC, on 185 of the die's 924 windows, finds no
violation beyond 135,886 markers in the 13 rules that stock blocks break too. The record wrote ten figures to ``runs/signoff.csv``: the areas and
outline, synthesized cells, wire length, power, period and both slacks. The bench's
figures and the timing audits' counts there are still r31's.

Not run on r52: lock and design (checked in CI on every landing), bench, coverage and
mutants (the RTL and bench of release 1.0, also in CI), and clocks, sdc, constrained and
exceptions, whose two timing audits take about three and a half hours here. The
constraints are those that passed them on r31; the clock tree of r52 is r50's, and our
own clock-tree check on r52 passes every skew (79.1 ps worst) and misses only clk_core
insertion at SS, 373.4 ps (signoff/pending).

The checks on r51, the layout with 15 ps more hold margin at the SRAM inputs, ran as a
whole run (``--record``) from 23:37 UTC and were stopped at 01:30, once its timing
sessions but shift mode at FF had ended, since r51 had failed hold: size, design,
structure, bench, coverage, placement, equiv, grid, power, rtl, drc, mutants, gatesim,
lvs and crossings passed. The slack check had not reported, but the hold report of its
functional session at FF read -2.6 ps at five registers of ``u_link3.g_out[1]``
(runs/sram_hold.rst). Nothing of it was recorded.

Whole run on r31
----------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit d619335, with
the machine to itself, from 23:11 UTC. The build folder held only the synthesized
netlist of r27's run, whose inputs' checksum equals the checkout's (no synthesis input
has changed since commit 50da6c4), so make placed, routed and padded the design afresh
on 8 threads. That took 15 minutes, and the final DEF came out byte for byte equal to
r31's (placed DEF too). The hand-off package followed in 5 minutes, and the whole
sign-off then ran at ``-j 6`` beside the project's own checks::

  signoff run signoff/dsb.toml -j 6 --out build/so-full --record

The sign-off ended at 04:57 UTC after 5 hours 26 minutes, in **SIGNOFF PASS**: 27 checks
passed, and lock, frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (record wrote its 18 figures to ``runs/signoff.csv``). Its two timing audits ran
one after the other, shift at SS from 01:06 to 02:47 and functional at SS from 02:47 to
04:44. The sign-off process held about 14.5 GB throughout and each audit about 4.5 GB.
Its last lines::

  PASS  slack        42 of 42 items passed, 5678 s
  PASS  clocks       19 of 19 items passed, 18713 s
  PASS  sdc          21 of 21 items passed, 18718 s
  PASS  routing      5 of 5 items passed, 19597 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dsb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: whole run on r31
   :header-rows: 1

   * - check
     - result
   * - lock
     - not applicable: the clean checkout has no lock folder beside it, so nothing was compared
   * - design
     - pass: 14 of 14 items passed
   * - bench
     - pass: 15 of 15 items passed
   * - coverage
     - pass: 3 of 3 items passed
   * - mutants
     - pass: 2 of 2 items passed; 30 of 30 over all modules, 19 of 20 in control logic (survivor 94, tb/README.rst)
   * - gatesim
     - pass: 22 of 22 items passed
   * - size
     - pass: 2 of 2 items passed
   * - equiv
     - pass: 6 of 6 items passed
   * - rtl
     - pass: 6 of 6 items passed
   * - structure
     - pass: 7 of 7 items passed
   * - crossings
     - pass: 6 of 6 items passed
   * - frozen
     - not applicable: the configuration freezes nothing
   * - placement
     - pass: 4 of 4 items passed
   * - macros
     - pass: 19 of 19 items passed
   * - grid
     - pass: 7 of 7 items passed
   * - routing
     - pass: 5 of 5 items passed
   * - antenna
     - not applicable: the kit has no antenna rules
   * - power
     - pass: 4 of 4 items passed; 109.4 mW at TT on the workload, 69.9 mW in the macros, 8.5 mW in the clock tree
   * - ir
     - pass: 2 of 2 items passed; VDD 2.18%, VSS 0.99%
   * - drc
     - pass: 3 of 3 items passed
   * - lvs
     - pass: 7 of 7 items passed
   * - corners
     - pass: 11 of 11 items passed
   * - parasitics
     - pass: 3 of 3 items passed
   * - slack
     - pass: 42 of 42 items passed; setup +2.1 ps at SS (``trn_wr_tdata[498]``), hold +5.8 ps at FF in both modes
   * - clocks
     - pass: 19 of 19 items passed; worst clock pin slew at TT 56.4 ps (limit 60 ps), port register skew within its limit for every clock
   * - electrical
     - pass: 13 of 13 items passed
   * - sdc
     - pass: 21 of 21 items passed
   * - constrained
     - pass: 19 of 19 items passed
   * - exceptions
     - pass: 3 of 3 items passed
   * - rebuilt
     - not applicable: no [[rebuilt]] view is listed
   * - levels
     - not applicable: no macro is a hardened block with a gds and no netlist
   * - goals
     - pass: 6 of 6 items passed; 68 GB/s read and write, 9 cycles of completion latency, die 88,768 um2 at 1.1984:1
   * - faults
     - not applicable: no [[fault]] is listed for this run
   * - record
     - not applicable: 18 figures were written to runs/signoff.csv, not compared

The project's own checks, from the same run (``build/verdicts.txt``)::

  check-floorplan: pass
  check-scan: pass
  check-reset-x: pass
  check-clocks: pass
  check-vt: pass
  check-clock-tree: FAIL
  check-model: pass
  check-model-fault: pass
  signoff-run: pass

.. list-table::
   :header-rows: 1

   * - check
     - result on r31
   * - ``make check-floorplan``
     - pass: core fixed at 321.84 x 267.84 um, eight chains of 6,432 or 6,433 flops with
       3 lockup latches, ``scan_en`` tree of 675 buffers, up to 28 deep, worst placed
       SE slew 181.7 ps
   * - ``make check-scan``
     - pass: every bit of the eight chains checked on the routed netlist (12,866 shift
       cycles)
   * - ``make check-reset-x``
     - pass: control outputs known for 400 clk_core cycles after reset
   * - ``make check-clocks``
     - pass: 229 clk_link and 197 clk_cmd rises, each with clk_core
   * - ``make check-vt``
     - pass: SLVT 5.46% of cells, utilization 64.2%
   * - ``make check-clock-tree``
     - fail at SS (func and shift): clk_core insertion 385.2 ps against 350 ps at
       ``u_xbar.gen_link[2].gen_entry[0].data[459]``; every skew within its limit
       (clk_core 74.8 and 76.2 ps, clk_link 58.3 and 66.8 ps); pass at TT and FF
   * - ``make check-model``
     - pass at SS and FF in both modes, within 1.69 ps of flat timing
   * - ``make check-model-fault``
     - pass: the model with 3 ps more hold at ``lnk2_cpl_valid`` fails with exactly two
       misses (+2.90 ps)

``make signoff`` therefore ended with an error, since one of its nine verdicts failed. The
design is not signed off: sign-off passes, and the project's clock-tree check still
misses clk_core insertion at SS, which stays in ``signoff/pending``.

Second whole run on r27
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran again from a clean checkout of commit
76949cc, beside the build folder that held r27, so that the layout was reused. The
target now runs the whole sign-off (``-j 6``) in one make slot and the project's own
checks in a second. It started at 17:46 UTC.

* The floorplan check failed at once: the checkout gave ``flow/scripts/write_views.tcl``
  a newer date than ``placed.def``, so make placed the design again, deleted the saved
  stage databases from the floorplan on, and stopped on a missing floorplan file.
  ``final.def``, ``final.gds`` and the netlists, which sign-off and the other checks
  read, were untouched. Commit c228fda makes synthesis and layout depend on checksums
  of their inputs' content instead of their dates.
* The other own checks passed as on the first run: scan, four-state reset, clocks, Vt,
  the model check and the wrong-model check; the clock-tree check failed at SS with the
  same figures (clk_core insertion 359.2 ps, clk_link hold skew 93.7 ps).
* Sign-off judged 23 checks in 1 hour 24 minutes, with the same slack and electrical
  figures as the first run; the pending rows then in place cover both.
* Its timing audits ran one after the other: the functional one at SS from 19:14 to
  20:47 (93 minutes), the shift one from 20:48.
* At 21:23 the kernel's out-of-memory killer ended the sign-off process, which held
  14.5 GB, while a CI rehearsal of another checkout synthesized and placed beside it.
  The shift audit was then about three quarters through. So no verdict and no
  ``runs/signoff.csv`` came from this run either. A whole run needs the machine to
  itself.

.. list-table:: second whole run on r27
   :header-rows: 1

   * - check
     - result
   * - frozen
     - not applicable: the configuration freezes nothing
   * - lock
     - not applicable: the clean checkout has no lock folder beside it, so nothing was compared
   * - rebuilt
     - not applicable: no [[rebuilt]] view is listed
   * - size
     - pass: 2 of 2 items passed
   * - antenna
     - not applicable: the kit has no antenna rules
   * - structure
     - pass: 7 of 7 items passed
   * - design
     - pass: 14 of 14 items passed
   * - bench
     - pass: 15 of 15 items passed
   * - placement
     - pass: 4 of 4 items passed
   * - coverage
     - pass: 3 of 3 items passed
   * - equiv
     - pass: 6 of 6 items passed
   * - grid
     - pass: 7 of 7 items passed
   * - gatesim
     - pass: 22 of 22 items passed
   * - rtl
     - pass: 6 of 6 items passed
   * - power
     - pass: 4 of 4 items passed
   * - crossings
     - pass: 6 of 6 items passed
   * - mutants
     - pass: 2 of 2 items passed
   * - drc
     - pass: 3 of 3 items passed
   * - ir
     - pass: 2 of 2 items passed
   * - lvs
     - pass: 7 of 7 items passed
   * - parasitics
     - pass: 3 of 3 items passed
   * - electrical
     - open: 7 of 13 items passed; slew in each mode and corner, the same two pins as in the first run (451.8 and 413.7 ps at SS), listed
   * - slack
     - open: 41 of 42 items passed; hold/shift/FF: -0.013857 ns (at least 0), u_ring.link_acknowledge$_DFFE_PP_/QN to u_ring.u_acknowledge_sync.stage$_DFF_P_/D; 12 of 106030 endpoints miss, by 0.03733 ns in all (listed)
   * - corners
     - pass: 11 of 11 items passed
   * - macros, routing
     - not reached before the run ended
   * - clocks, sdc, constrained, exceptions
     - not judged: the timing audit of shift mode at SS was still running
   * - levels, goals, faults, record
     - not reached

First whole run on r27
----------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
50da6c4: synthesis, layout r27 to GDS on 8 threads and the views (15 minutes
together), and then the whole sign-off::

  signoff run signoff/dsb.toml -j 4 --out build/so-full --record

The sign-off was stopped after 3 hours 40 minutes, with 17 checks judged: 15
pass, and slack and electrical fail. Its timing audits, which clocks,
sdc, constrained and exceptions read, take about two hours each at this size
and run one after the other; the functional one at SS had not finished. On
r14, a separate run of those four checks (``--only clocks,sdc,constrained,
exceptions``) with the constraints of commit ab18982 took 4 hours 50 minutes
and passed sdc, constrained and exceptions, and failed clocks only on clock pin
slew at TT (70.86 ps against 60 ps, 7 pins). power, ir, macros and routing ran
in a second run on the same files (``--only power,ir,macros,routing``). So no
whole verdict and no ``runs/signoff.csv`` come from r27.

.. list-table:: whole run on r27
   :header-rows: 1

   * - check
     - result
   * - lock
     - not applicable in the clean checkout, which has no lock folder beside it; the lock check passes in the project's own checkout (early run)
   * - frozen
     - not applicable: the configuration freezes nothing
   * - rebuilt
     - not applicable: no [[rebuilt]] view is listed
   * - size
     - pass: 2 of 2 items passed
   * - design
     - pass: 14 of 14 items passed
   * - antenna
     - not applicable: the kit has no antenna rules
   * - structure
     - pass: 7 of 7 items passed; 3 latches, all listed
   * - bench
     - pass: 15 of 15 items passed
   * - coverage
     - pass: 3 of 3 items passed
   * - equiv
     - pass: 6 of 6 items passed
   * - crossings
     - pass: 6 of 6 items passed
   * - rtl
     - pass: 6 of 6 items passed
   * - gatesim
     - pass: 22 of 22 items passed
   * - lvs
     - pass: 7 of 7 items passed
   * - grid
     - pass: 7 of 7 items passed
   * - parasitics
     - pass: 3 of 3 items passed
   * - electrical
     - FAIL: 7 of 14 items passed; slew at two pins in each mode and corner, and the pending row for port buffers, under which nothing fails any more
   * - slack
     - FAIL: 41 of 44 items passed; hold/shift/FF, and the pending rows for hold/shift/SS and TT, under which nothing fails any more
   * - corners
     - pass: 11 of 11 items passed
   * - mutants
     - pass: 2 of 2 items passed; survivor 94 left (tb/README.rst)
   * - drc
     - pass: 3 of 3 items passed
   * - power
     - pass: 4 of 4 items passed, 109.3 mW at TT on the workload, 69.8 mW of it in the macros (second run)
   * - ir
     - pass: 2 of 2 items passed, VDD 2.18% and VSS 0.99% (second run)
   * - macros
     - pass: 19 of 19 items passed (second run)
   * - routing
     - pass: 5 of 5 items passed (second run)
   * - placement
     - not judged: queued behind the audits
   * - clocks, sdc, constrained, exceptions
     - not judged: the functional audit at SS was still running
   * - levels, goals, faults, record
     - not reached

What changed since r14, and what it gained:

* Shift-mode hold at SS and TT now passes (+12.8 ps at SS), since the ring
  clock mux is fed from the clk_core tree where the ring registers land on the
  mean clk_core arrival. At FF 12 ends still miss, by up to 13.9 ps, all on D
  pins of ring scan flops fed from clk_link registers (the acknowledge
  synchronizer's first stage and eleven answer-value registers), which no scan
  flop captures while ``scan_en`` is high. At FF the ring registers come 47 ps
  after those clk_link registers.
* Every port meets a buffer; the worst setup path now starts at
  ``trn_rd_tready`` with +72.1 ps at SS, behind its port buffer (r14: +26.0 ps
  elsewhere).
* Functional setup is +72.1 ps (clk_core), +149.6 ps (clk_link) and +295.7 ps
  (clk_cmd) at SS, and hold +4.9 ps at FF.
* Two pins are over their 320 ps slew limit at every corner and mode::

    fail slew/func/SS: 2 pins over; worst scan_en_buf_region_2_2/A 0.4518 ns (at most 0.32), load_slew93273/A 0.4137 ns (at most 0.32)

  The first is the input of a region buffer of the ``scan_en`` tree, at the end
  of an 88 um net from the region buffer east of it; the second is a repair
  buffer in the west channel at mid-height. Global routing of r27 began its
  rerouting from 24,364 tracks over capacity (r25: 9,075), and both nets run
  through that channel.

The project's own checks ran on r27 from the same checkout:

.. list-table::
   :header-rows: 1

   * - check
     - result on r27
   * - ``make check-floorplan``
     - pass: core 321.84 x 267.84 um fixed, die 88,767.7 um2 at 1.1984:1, eight
       chains of 6,432 or 6,433 flops, ``scan_en`` tree of 526 buffers with a
       worst placed slew of 161.6 ps
   * - ``make check-scan``
     - fail at 50da6c4: the routed netlist holds LVT and SLVT clock gates that
       had no gate-level model; pass with the models of commit 17950c1, every
       bit of the eight chains checked (12,866 shift cycles)
   * - ``make check-reset-x``
     - pass
   * - ``make check-clocks``
     - pass: 229 clk_link and 197 clk_cmd rises, each with clk_core
   * - ``make check-vt``
     - pass: SLVT 5.76% of cells, utilization 64.9%
   * - ``make check-clock-tree``
     - fail at SS (func and shift): clk_core insertion 359.2 ps, clk_link hold
       skew 93.7 ps; pass at TT and FF
   * - ``make check-model`` (after 50da6c4)
     - pass at SS and FF, both modes; the wrong model fails as expected

Earlier whole run, r14
----------------------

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

What failed on r14, and why
---------------------------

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

Project checks on r14
---------------------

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

Hand-off views of r14
---------------------

``make views`` wrote r14's LEF, netlist, SPEF and a Liberty model for each
corner, each corner in a tool run of its own with ``constraints/func.sdc`` less
its driving cells. Their own reports read setup +20.5 ps at SS (an SRAM write
data pin) and hold -2.8 ps at FF at ``u_link0.pin_data[93]`` from its input,
timed without a port driver. They were committed compressed in ``handoff/`` then, and are now built by ``make handoff`` and never committed.
