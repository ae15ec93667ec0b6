Clock insertion and hold padding
================================

Release 1.0 (layout r31) passed the whole sign-off but missed the clk_core insertion
target at SS: 385.2 ps against 350 ps. It also carried 35,623 hold buffers, a fifth of
its placed cells, and kept only 2.1 ps of setup slack at SS. Runs r32 to r45 rebuild the
clock tree and the hold repair on r31's placement, with the frozen RTL. The placement was
rebuilt from a clean checkout of d127ecc and equals r31's; every run reuses it and redoes
the clock tree and the later stages on 8 threads (r35 to r37 on 4, the tree alone).

Where r31's insertion went
--------------------------

``make check-clock-tree`` now splits the latest register's clock path into four
segments (the specification's section Clock tree gives the budget). On r31 at SS::

  segments   top tree data gate   subtree      leaf     total
  clk_core      196.7      30.9     107.8      49.8     385.2  8 stages
  clk_link      181.4      16.4     121.7      35.9     355.4  9 stages
  clk_cmd       233.1      33.3       3.8      45.1     315.3  9 stages

The latest register, ``u_xbar.gen_link[2].gen_entry[0].data[459]``, hangs on its
crossbar entry gate, which the tree builder had moved to (205.6, 136.9), near the middle
of the core. The gate's subtree then ran four stages and 100 um back to the register at
(168, 235). Every data gate with 512 registers behaves the same way, and the builder
balances all other registers to these long branches.

The second cause was the wire estimate. The tree builder priced every clock net as M5
wire, while the router puts the leaf nets on M2 to M4. Timed on r31's global routes with
the platform's wire values, clk_core reached 441.1 ps; with the kit's extraction rules it
reached 387.8 ps, against 385.2 ps routed and extracted. The rules foretell the routed
tree within 3 ps, so every trial below is judged on its global routes with them.

Trials
------

.. list-table:: Insertion at SS on global routes with the extraction rules, and hold buffers
   :header-rows: 1

   * - run
     - change
     - clk_core
     - clk_link
     - clk_cmd
     - hold buffers
   * - r31
     - release 1.0
     - 387.8 ps
     - 363.9 ps
     - 321.8 ps
     - 35,623
   * - r32
     - the builder may copy gates (``-clone_clock_gates``)
     - tree equal to r31's, no copy made
     -
     -
     -
   * - r33
     - estimates from the extraction rules, at the tree and at global routing
     - 449.7 ps
     - 443.9 ps
     - 395.8 ps
     - 24,565
   * - r34
     - r33, data gates copied by script, 64 registers a copy
     - 369.6 ps
     - 391.4 ps
     - 348.3 ps
     - 24,870
   * - r38
     - r34, trunk nets at double width and spacing on M5 to M7, ``BUFx24`` root
     - 375.1 ps
     - 396.0 ps
     - 351.7 ps
     - 23,247
   * - r39
     - r38, HB delay cells free for hold repair
     - 374.9 ps
     - 395.4 ps
     - 351.0 ps
     - 15,652
   * - r40
     - r39 without the ``BUFx24`` root
     - 351.1 ps
     - 350.1 ps
     - 329.6 ps
     - 14,829
   * - r41
     - r40, 32 registers a copy
     - 331.7 ps
     - 391.0 ps
     - 322.6 ps
     - 13,232
   * - r43
     - r42, data gates placed and fixed at their groups during the tree
     - 362.2 ps
     - 393.3 ps
     - 341.8 ps
     - 17,639
   * - r44
     - r42, only the clk_core gates copied
     - 342.1 ps
     - 398.9 ps
     - 306.1 ps
     - 15,917
   * - r47
     - r42, the built tree evened out by skew alone to 40 ps
     - 349.7 ps
     - 360.0 ps
     - 336.0 ps
     - 13,287
   * - r48
     - r42 with the builder's skew bound at 35 ps in place of 50 ps
     - 364.4 ps
     - 400.6 ps
     - 331.5 ps
     - 15,897

r32 let the builder copy clock gates, which its options allow where an equivalence check
can prove the copies; it copied none. We then copied them by script before the tree
(``flow/scripts/gate_copies.tcl``): each gate's registers are halved along the longer
side of their spread until a group holds at most 32 (r34: 64), and each group gets a
copy at its centre on the same clock, enable and test enable.

r33 alone came out later than r31 on the same eval, because the builder, now pricing its
trees right, balanced to a later branch; the copies of r34 then took 80 ps off clk_core.
r35 to r37 tried the builder's own levers on r34's tree: buffers at most 50 um apart
(313.9 to 351.5 ps by the builder's estimate, against 297.8 to 342.6 ps), leaf clusters of
24 sinks within 25 um (301.6 to 350.5 ps), and the rule on every trunk level (the same
tree). None went into the flow. A ``BUFx24`` root (r38) moved the root buffer off the
pin, and the divider gates then hung on its output, 40 ps later; r40 dropped it.

The tree builder moves data gates towards the root, copies too. On r42 a copy of a
clk_link skid gate stood at (205.6, 152.3), 90 um from its registers, and clk_link skew
rose to 105.2 ps (setup) and 109.0 ps (hold) at SS, routed; the same eval on r41's global
routes read 99.8 and 93.1 ps, so global routes foretell skew too. Fixing the gates at
their groups while the tree was built (r43) made every clock later and needed more hold
buffers. Copying only the clk_core gates (r44, routed as r45) left the clk_link gates to
the same moves: clk_link hold skew 107.3 ps and clk_core insertion 395.6 ps at SS,
routed, behind a copy that its leaf buffer fed from 70 um away. A tighter skew bound for
the builder (r48) made every clock later. r47 keeps r42's tree and evens it out by skew
alone once it is built, before the timing repair: clk_link skew fell to 58.8 ps (setup)
and 52.1 ps (hold) on global routes, and clk_core to 60.9 and 57.8 ps.

Hold padding by class
---------------------

We traced every hold buffer of r31 to the paths it pads, and timed those paths on the
routed layout at each corner alone. 178 buffers pad paths of two classes and are
counted in both.

.. list-table:: r31's hold buffers
   :header-rows: 1

   * - class
     - buffers
     - endpoints
     - main modules
   * - crossing clk_link to clk_core
     - 13,563
     - 4,198
     - ``u_xbar`` 13,306
   * - input ports ``lnk*``
     - 7,508
     - 1,852
     - ``u_link0`` to ``u_link3``
   * - crossing clk_core to clk_link
     - 3,391
     - 3,187
     - ``u_link0`` to ``u_link3``
   * - input ports ``trn_*``
     - 3,377
     - 527
     - ``u_wr_in`` 3,375
   * - SRAM pins
     - 2,843
     - 954
     - ``u_rob`` 2,534
   * - within clk_link
     - 1,856
     - 1,586
     - ``u_link2``, ``u_link3``
   * - scan shift (SI pins)
     - 1,599
     - 1,075
     - ``u_link1``, ``u_link3``, ``u_link0``
   * - within clk_core
     - 981
     - 2,697
     - ``u_wr_in``, ``u_link3``, ``u_rd_out``
   * - input ports ``cmd_*`` and ``ring_*``
     - 488
     - 237
     - ``u_cmd_in``, ``u_ring``
   * - crossings with clk_cmd, clock gate enables
     - 195
     - 230
     - ``u_split``, ``u_rob``

On the routed layout about half of these buffers were more than hold asks for: 6,565 of
16,476 padded endpoints needed no padding at either corner, and none needed it at SS
only. Three causes stand out.

* The repair after global routing read the clock from wire values that the router beats
  by tens of ps. At ``trn_wr_tdata[498]``, r31's worst setup path, the estimate put the
  capture register's clock at 270.6 ps at FF, against 236.8 ps routed, and three of the
  path's ten hold buffers came from that step. The reference register that the port
  constraints take is not the cause, as runs/closing_fixes.rst had supposed: each corner
  alone and both corners together pick registers within 4 ps of the mean and time this
  path within 1.1 ps of each other. The extraction rules fix the estimate (r33).
* The crossings between clk_core and clk_link part at the clk_core pin, since the divider
  gates stand there, so no common path is taken back from the 5% derates: about 29 ps at
  FF on each pair, the largest class.
* A ``BUFx2`` gives about 10 ps at FF, and chains overshoot the 5 ps margin by a median
  of 14 ps. The HB delay cells, which the platform bars with every ``xp`` cell, give more
  delay a cell: r39 needed 15,652 buffers where r38 needed 23,247.

Shift mode
----------

On r38 the route stage's shift hold pass found 1,617 register inputs under its 8 ps margin,
against 448 on r31, and ran for more than 40 minutes, one edit at a time; it then stopped
on an output port that it could not pad. Almost all were link inputs into the
``pin_data`` registers of clk_link, which shift times from the mean clk_core register.
With ``scan_en`` high no functional input is captured, so the shift constraints took
every functional port as asynchronous, as they already took the ring inputs, and the
scan shift test now toggles every functional input in every shift cycle. r42's pass then
padded 181 inputs with 182 buffers, most of them SRAM write data from the crossbar. An
exception on each of the 5,700 ports, though, kept sign-off's audit of the shift
constraints busy for over 37 minutes on the placed design in CI's early run, against
about 7 to 9 minutes before. Budgets of half the tester's cycle on either side of the
shift edge, hold included, failed sign-off's sdc check, which holds every minimum port
delay to at most 0. The shift constraints are therefore release 1.0's again, and the
flow pads what they ask for: r47 and r49 were routed with the asynchronous form, so the
release run will pad more in shift than they did. The pass now
reads the setup slacks before its first edit and leaves output ports alone with a
warning.

r42's final extraction stopped on one short that the pass's own routing left between two
``u_rob`` nets. We judged r42 on the router's extraction with that short allowed. A try
to mend it on the saved database rerouted the whole design and was stopped. A pass of the
same padding before detailed routing, in the route stage's session, was tried too: the
shift constraints read over the functional ones there kept the generated clocks, and the
pass asked for 59,430 buffers, so it was stopped and left out.

Results on r49
--------------

r47 is routed with the flow of commit 87dd65d and the shift pass of this record (final
DEF, SPEF and GDS, no routing violation left). r49 is r47's route stage again with the
project's dont-use list in the routed repair (commit dfecb62), which r47 lacked.
``make check-clock-tree`` reads r31's final SPEF and r49's router extraction; setup and
hold are our own timing of the same files, each corner in a session of its own with
``constraints/func.sdc``. r49 has had no whole sign-off.

.. list-table:: r31 against r47 and r49, routed and extracted
   :header-rows: 1

   * - figure
     - r31
     - r47
     - r49
   * - clk_core insertion, SS
     - 385.2 ps
     - 373.8 ps
     - 373.4 ps
   * - clk_link and clk_cmd insertion, SS
     - 355.4 and 315.3 ps
     - 389.6 and 341.7 ps
     - 389.7 and 341.8 ps
   * - skew within clk_core, SS (setup, hold pairs)
     - 74.8, 76.2 ps
     - 55.3, 70.1 ps
     - 55.5, 70.1 ps
   * - skew within clk_link, SS (setup, hold pairs)
     - 58.3, 66.8 ps
     - 67.2, 79.4 ps
     - 67.6, 79.1 ps
   * - skew of the three clocks merged, SS (setup, hold pairs)
     - 74.8, 76.2 ps
     - 68.8, 79.4 ps
     - 68.1, 79.1 ps
   * - skews at FF, functional and shift
     - all within 80 ps
     - all within 80 ps (largest 71.6 ps)
     - all within 80 ps
   * - setup, SS (worst)
     - +2.1 ps (sign-off)
     - +4.0 ps, SRAM write data of ``u_rob.gen_bank[1]``
     - +12.0 ps, ``trn_wr_tdata[367]`` into ``u_wr_in.pin_data``
   * - hold, FF (worst)
     - +5.8 ps (sign-off)
     - +5.7 ps
     - +6.5 ps
   * - hold buffers
     - 35,623
     - 13,740 (538 of them RVT)
     - 13,766 (8,382 HB1xp67, 2,415 HB2xp67, 2,076 HB3xp67, 882 HB4xp67, 11 BUFx2)
   * - shift hold buffers
     - 528 before 448 inputs
     - 365 before 363 inputs and ``scan_out[7]``
     - 363 before 361 inputs and ``scan_out[7]``
   * - placed cells without fill and taps
     - 184,595
     - 162,976
     - 162,990

.. list-table:: Hold buffers by class on r31 and r47 (a buffer that pads two classes counts in both)
   :header-rows: 1

   * - class
     - r31 buffers
     - r47 buffers
     - r47 endpoints
   * - crossing clk_link to clk_core
     - 13,563
     - 2,737
     - 3,852
   * - input ports ``lnk*``
     - 7,508
     - 3,419
     - 1,830
   * - crossing clk_core to clk_link
     - 3,391
     - 2,380
     - 2,595
   * - input ports ``trn_*``
     - 3,377
     - 2,114
     - 515
   * - SRAM pins
     - 2,843
     - 579
     - 476
   * - within clk_link
     - 1,856
     - 409
     - 375
   * - scan shift (SI pins)
     - 1,599
     - 1,305
     - 1,055
   * - within clk_core
     - 981
     - 191
     - 767
   * - input ports ``cmd_*``
     - 423
     - 214
     - 128
   * - crossings with clk_cmd
     - 189
     - 354
     - 101
   * - within clk_cmd
     - 0
     - 52
     - 53
   * - input ports ``ring_*``, clock gate enables
     - 71
     - 0
     - 0

The hold buffers fell to 39% of r31's. The largest drop is in the crossings into the
crossbar, where the delay cells and the better estimate both count. The input ports
keep the most padding a port, since their data path is 11 to 27 ps long and the 5%
derates between the reference register's early clock and the capture register's late
clock took about 32 ps at FF on r31. Of r47's 11,686 padded
endpoints, 4,475 would keep 5 ps at both corners without their cells, by their path
delays and with the cells taken out one at a time (not timed again); on r31 that was
6,565 of 16,476.

The setup target of +20 ps at SS is not met. r47's worst path ran from
``u_xbar.gen_link[1].read_pointer`` to a write data pin of the reorder SRAM, which asks for
50 ps of hold at every corner in its typical-only view, and passed an RVT HB2xp67 that
took 59 ps at SS. r47 held 538 such RVT delay cells, which the project's dont-use list
bars: the route stage sets no dont-use list, so its repair used every cell. With the list
applied there, r49 has none, and its worst setup path is a write data input at
+12.0 ps.

Sign-off's slack and electrical checks on r47
---------------------------------------------

``signoff run signoff/dsb.toml --only slack,electrical,clocks,power -j 4 -D
work=<r47's build folder>`` judged r47 with the constraints of commit e52606a, whose
shift mode still took the functional ports as asynchronous. Electrical passed (13 of 13
items). Slack failed 2 of 42 items::

  FAIL  slack        40 of 42 items passed, 4476 s
        fail hold/func/FF: -0.002956 ns (at least 0), u_xbar.gen_link[1].gen_entry[1].data[90]$_DFF_P_/QN to u_rob.gen_bank[1].u_low.u_macro/wd_in[90]; 29 of 107381 endpoints miss, by 0.03621 ns in all
        fail hold/shift/FF: -0.002956 ns (at least 0), ...; 29 of 104657 endpoints miss, by 0.03621 ns in all

Setup at SS read +10.8 ps in functional mode, against our +4.0 ps on the router's
extraction. The worst of the 29 hold misses are write data pins of the reorder SRAMs,
which our timing read at +5.7 ps or more. runs/sram_hold.rst finds the cause on r50, a
rebuild of r49: sign-off's extraction reads less capacitance on data nets and some clock
wires slower, and the misses there are SRAM write data and address pins and header
registers of ``u_link3.g_out[1]``.

The same checks on r49 passed electrical and read setup +19.6 ps at SS in functional
mode, against our +12.0 ps. Slack failed 3 of 42 items. Hold at FF missed by up to
3.8 ps at 28 endpoints, in both modes, the worst at an SRAM write data pin, as on r47. Output hold in shift at TT
missed at 2,924 outputs by up to 4.9 ns: that session started after commit 8854f9d,
whose negative minimum output delay asked the outputs to hold for 5 ns, and read it.
Those budgets are gone again (commit 8065bd2). clocks and power had not finished when this
was written.

What stays open
---------------

* clk_core insertion at SS, 373.4 ps on r49 against 350 ps; the top tree, 261.4 ps in
  four stages from a ``BUFx8`` root 115 um from the pin, is over its 250 ps budget.
* Setup at SS, +19.6 ps on r49 in sign-off (+12.0 ps by our timing) against the +20 ps
  aimed at.
* Hold at FF: 28 endpoints miss by up to 3.8 ps in sign-off on r49 (29 by 3.0 ps on
  r47). The hold ECO of runs/sram_hold.rst closes them on r52.
* Power at TT on the bench's workload: 113.8 mW on r52 (runs/signoff.rst, section Checks
  on r52). The run time of a whole run with this flow is not measured.
