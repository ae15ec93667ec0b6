Hand-off package of r14 and its model check
===========================================

The hand-off package was built from layout run r14 with ``make handoff
DSB_WORK=build/r14`` at commit ece5c7a, in 3 minutes 24 seconds, most of them
in the six view sessions (a functional one takes about a minute, a shift one
under 20 s). Its timing models were then checked with ``make -j2 check-model
DSB_WORK=build/r14`` and the check itself with ``make check-model-fault``,
together in 11 minutes 25 seconds. All four model runs passed, and their
figures are in *DSB integration notes*, section Model check. The LEF check
passed (``326.16 x 272.16 um, pins 1039 west, 284 east, 2210 north, 2210 south,
VDD VSS on M8``), and so did the chip constraints in all six readings. An
earlier build of the same package at commit 1bf5dab gave the same views byte
for byte, and only the two constraint files differ, by the commit in their
first lines.

Several things had to be mended before the models and the flat timing agreed.
Each was found by comparing the two on r14.

Joint inputs
------------

The first models, written as the flow wrote them before, read more hold
than the flat timing of the same layout in sign-off's timer::

  ring inputs, east        hold +12.46 ps   ring_in_data[61]
  transport inputs, west   hold  +9.68 ps   trn_rd_tready

Both ports drive a gate with the same signal on two of its inputs (an AO332 in
the ring node and one in the read output). The layout tool
times such inputs as switching together unless told otherwise, and sign-off's
timer takes each input alone. With joint inputs off in the view sessions
(``tools/views_timer.tcl``) the layout tool's own report of ``ring_in_data[61]``
read 9.80 ps of hold, as sign-off's timer did on the same constraints, and the
final models agree within 0.81 ps.

Resets
------

The block bounds ``rst_n`` and ``rst_ring_n`` by a maximum delay of one clk_core
cycle that ignores the clock latency. A model can only turn that into a setup
arc against a clock pin, and the r14 model read 55.5 ps of setup at ``rst_n``
where the flat timing needs 360 ps from the pin to the synchronizers' clear
pins: the model credited the 305 ps of clock latency to an asynchronous input.
``constraints/func_views.sdc`` now leaves the resets out of the models, and
``constraints/shift_views.sdc`` also the ring inputs, which shift mode treats
the same way.

Derates
-------

Read without derates, the model's clock-to-output figures were 5% below the
flat ones and its setup and hold figures equal to them (``lnk0_req_valid``
latest clock to output 859.2 ps against 901.3 ps). The models hold the block's
on-chip variation in their checks and leave their delays nominal for the chip's
own derate. The chip-level constraints carry the block's 5%, and the model side
of the check reads them.

Loads in one session
--------------------

The first check changed the output load within one timer session and read the
same flat figure at every load (``lnk1_req_data[216]`` 918.52 ps at 4 and at
20 fF), while the model rose to 1,009.75 ps. The timer keeps the port loads of
its first delay calculation on nets with extracted wires. With the SPEF read
again for each load, the flat side gives 1,009.31 ps at 20 fF.

Clock pin transition and clock gates
------------------------------------

With 80 ps at the clock pin, every port on clk_link and clk_cmd read 7 to 9 ps
apart, and the clk_core and clk_ring ports did not. Sign-off's timer leaves the
clock pin's transition out of a generated clock's latency: clk_link reads 89.03
to 105.42 ps at its gate output both at 0 and at 80 ps, while clk_core at the
gate's input moves by 7.6 ps. The models carry the transition, so the check
keeps the clock pins at an ideal transition and varies the data inputs only.
The models' clock-transition axis is therefore checked at 0 alone.

In shift mode the same timer passes no clock edge through a clock gate whose
test enable is held at 1, which left every clk_link and clk_cmd register
unclocked. The flat side of the shift check frees ``scan_en`` and ``test_mode``.

Tolerance
---------

A first tolerance of 2 ps for every figure failed one port at SS,
``lnk1_req_data[480]``, whose latest clock to output read 1,044.06 ps in the
model and 1,041.82 ps flat with 40 ps and 20 fF. A latest clock to output feeds
a setup check, covered by 28.2 ps of uncertainty on clk_core, so the tolerance
is now a quarter of the uncertainty of the check that each figure feeds: 7 ps
for setup and the latest clock to output, 2 ps for hold and the earliest.

A wrong model
-------------

``make check-model-fault`` copies ``dsb_func_ss.lib`` with the hold of
``lnk2_cpl_valid`` raised by 3 ps (``tests/model_fault.py``) and runs the model
side on the copy against the flat figures of the SS run::

  link 2 and 3 inputs, south        1044       -0.21      +3.00  lnk2_cpl_valid (hold)
  miss: lnk2_cpl_valid: hold 273.85 in the model, 270.85 flat at 0:4
  miss: lnk2_cpl_valid: hold 262.51 in the model, 259.51 flat at 40:20
  MODEL CHECK FAIL: 2 misses

The target passes only when these two misses, and no other, appear. The LEF
check was likewise seen to fail on a copy of r14's LEF with the shapes of
``trn_rd_tdata[10]`` and ``[11]`` swapped (``west: pin 13 is trn_rd_tdata[11],
the pin order gives trn_rd_tdata[10]``), and the chip constraints failed in
the block's own reading while their instance name was read inside a procedure
(``instance 'u_dsb' not found``), which the script now names globally.

What was not checked
--------------------

The TT models are written but not compared. The models' clock-transition axis
is checked at an ideal transition only, for the reason above, and the load axis
at 4 and 20 fF. The shift models are compared for every port, though shift only
uses the scan ports.

.. list-table:: the model check before and after, SS functional model, largest differences (ps)
   :header-rows: 1

   * - port group
     - first models
     - final models
   * - ring inputs, hold
     - +12.46
     - -0.81
   * - transport inputs, hold
     - +9.68
     - +0.19
   * - link 0 and 1 outputs, latest clock to output
     - -46.9 (no derate on the model side)
     - +2.24
   * - ``rst_n``, setup
     - 55.5 against 360.1
     - left out of the models

The closing layout, r27
-----------------------

The package of the closing layout r27 (``make signoff`` at commit 50da6c4) was
built with ``make handoff DSB_WORK=<release build>/dsb DSB_RUN=r27`` at commit
4a45fbe, whose flow is that of 50da6c4 with the hand-off targets added, in
10 minutes 33 seconds beside a running sign-off. ``make check-model`` and
``make check-model-fault`` then took 22 minutes 46 seconds. All four model runs
passed, and the wrong model failed with its two expected misses (``MODEL CHECK
FAIL: 2 misses``). Largest differences, model minus flat, over both conditions:

.. list-table:: model check of the functional models, r27 (ps)
   :header-rows: 1

   * - port group
     - SS setup or latest / hold or earliest
     - FF setup or latest / hold or earliest
   * - transport inputs, west
     - -0.06 / +0.09
     - -0.05 / +0.06
   * - transport outputs, west
     - +1.06 / -0.59
     - +0.72 / -0.33
   * - link 0 and 1 inputs, north
     - +0.25 / -0.06
     - +0.05 / +0.08
   * - link 0 and 1 outputs, north
     - +1.76 / -0.70
     - +1.27 / -0.46
   * - link 2 and 3 inputs, south
     - +0.29 / -0.20
     - -0.16 / +0.15
   * - link 2 and 3 outputs, south
     - +1.84 / -0.86
     - +1.25 / -0.51
   * - command inputs, east
     - -0.07 / +0.02
     - -0.70 / +0.05
   * - command outputs, east
     - +0.77 / -0.08
     - +0.39 / -0.10
   * - ring inputs, east
     - +0.52 / -0.55
     - +0.26 / -0.22
   * - ring outputs, east
     - -0.75 / -0.40
     - -0.39 / -0.16
   * - phase outputs, east
     - +0.34 / -0.23
     - +0.30 / -0.13
   * - scan inputs, east
     - -0.24 / -0.25
     - +0.10 / -0.17
   * - scan outputs, east
     - +0.64 / -0.64
     - +0.48 / -0.31

The shift models of SS and FF pass too. No port's path touches an SRAM, so
none of these figures is an estimate.

Layout r31
----------

The package of r31 (``runs/closing_fixes.rst``) was built with ``make handoff
DSB_WORK=build/r31 DSB_HANDOFF=build/handoff-r31`` at commit eed5fae, beside a
running sign-off; its manifest names run r31 and that commit. ``make check-model`` passed
all four model runs (SS and FF, both modes), the largest difference between model and
flat timing over every port group and both conditions being 1.69 ps, and ``make
check-model-fault`` failed the wrong model with its two expected misses. No whole
sign-off has judged r31, so this package is not released.
