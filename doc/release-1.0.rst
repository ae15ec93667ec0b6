===============
DSB release 1.0
===============

Release 1.0 is the commit that adds this note: the routed DSB block of layout run r31 and the hand-off package
that ``make handoff`` builds from it. The RTL is the one frozen at commit e27429a,
and the layout is that of the flow as it stands at commit afb64a3 (the three
routed-stage hooks moved to ``tools/`` later, unchanged).

**The block is not signed off.** Its whole sign-off ended in SIGNOFF PASS (27 checks passed), and every
project check passes but the clock-tree check, which reads clk_core insertion at SS as
385.2 ps against the 350 ps target. Three clock structures have missed that target
(``runs/clock_structure.rst``), so it stands in ``signoff/pending`` with its figure and
cause, and the release goes on from this layout. ``signoff run signoff/dsb.toml --release`` was not run, since the
design is not signed off.

What it contains
================

Nothing of the package is committed. ``make signoff`` on a clean checkout builds it
from the sources, and ``make handoff`` alone builds it from an existing final layout.
*DSB integration notes*, section Hand-off package, describes each file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - files in ``build/handoff``
   * - layout
     - ``dsb.gds``, merged with the cells' and macros' layouts
   * - abstract
     - ``dsb.lef``, 326.16 x 272.16 um, VDD and VSS on M8
   * - timing models
     - ``dsb_func_{ss,tt,ff}.lib`` and ``dsb_shift_{ss,tt,ff}.lib``
   * - netlists
     - ``dsb.v`` for timing, ``dsb_lvs.v`` with fill, taps and supplies
   * - parasitics
     - ``dsb_ss.spef``, ``dsb_tt.spef``, ``dsb_ff.spef``
   * - constraints
     - ``dsb_func.sdc`` and ``dsb_shift.sdc``, as the chip reads them
   * - pin order
     - ``pin_order.txt``
   * - manifest
     - ``manifest.txt``, each file's SHA-256 with the commit and layout run

The run that judged it
======================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit d619335.
It rebuilt the layout from r27's synthesized netlist (no synthesis input has changed
since) with a final DEF byte for byte equal to r31's, built the package, and ran the
whole sign-off and the project's own checks. The commits after d619335 change only
documents and run records, so ``make signoff`` at the release commit gives the same
figures. ``runs/signoff.rst`` holds the verdicts and report lines, ``runs/signoff.csv``
the recorded figures, and the README's targets table the figures against each target.

The package in that run names commit 77f3683 in its manifest, because the checkout moved
from 77f3683 to d619335 while the views were written. The two commits differ only in
``signoff/pending``, which no view reads.

Open items
==========

- clk_core insertion at SS, 385.2 ps against 350 ps (``make check-clock-tree``). The
  latest registers sit behind the crossbar entry gates, about 157 ps below the gate.
  *DSB specification*, section Clock tree, derives the figure.
- Setup at SS keeps only 2.1 ps, at the write data inputs (``trn_wr_tdata[498]``),
  whose hold padding from the flow's two-corner timing exceeds what FF alone needs.
- The SRAM views are typical only, so the paths through the macros, the completion
  latency steps, the power (109.4 mW at TT) and the IR drop are estimates.
- The instance count, 119,228 cells at RTL freeze, is 2.4 times the plan's estimate
  (``runs/first_synthesis.rst``).
