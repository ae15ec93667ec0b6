# DSB

DSB is the DMA striping and balancer block of our dual-socket 400G NIC. It sits
between the transport engines and four PCIe Gen5 x8 host controllers, two per
socket. It cuts 128-bit DMA commands into chunks of up to 512 bytes, sends each
flow's chunks to one link chosen from the tenant's home socket and the measured
load, and returns read data to the transport in per-flow order through a
reorder buffer. It is hardened flat in ASAP7 at clk_core = 1,062.5 MHz (SS,
0.63 V, 100 C) with on-block /2 and /4 clocks and 14 SRAM macros.

<img src="runs/final.png" alt="routed layout, run r31" width="420">

The design is **not signed off**. The whole sign-off of layout r31, made by
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit d619335,
ended in SIGNOFF PASS, with 27 checks passed and the rest having nothing to
judge (runs/signoff.rst). Every project check passed but one, and so
`make signoff` failed: our clock-tree check misses clk_core insertion at SS, 385.2 ps against 350 ps.
Three clock structures have missed that target (runs/clock_structure.rst), so
it stands in signoff/pending with its figure and cause, and release 1.0
(doc/release-1.0.rst) is this layout and its hand-off package. The RTL is
frozen at commit e27429a (119,228 cells); the outline is fixed at
321.84 x 267.84 um of core (die 326.16 x 272.16 um); see doc/spec.rst, section
RTL freeze.

Release 1.1 has not been made, and its flow (commits 988debc to 8065bd2) has had no
whole run. That flow copies each data clock gate into groups of at most 32
registers, prices the clock tree and the repairs by the kit's extraction rules, and
lets hold repair use the HB delay cells. On r31's placement it gave layout r49,
which our own timing of its router extraction reads as follows
(runs/clock_insertion.rst): clk_core insertion 373.4 ps at SS (385.2 ps on r31),
every skew within 80 ps at SS and FF, 13,766 hold buffers (35,623 on r31), hold +6.5
ps at FF, and setup +12.0 ps at SS. Sign-off's slack check on r49 read setup +19.6
ps at SS and failed hold at FF by up to 3.8 ps at 28 SRAM write data pins (on r47 by
up to 3.0 ps at 29).

## Targets and results

Every figure below comes from that run, except where a row names another: layout r31 rebuilt by the flow of commit
d619335 on 8 threads from r27's synthesized netlist, whose inputs are unchanged (final DEF byte for byte equal to r31's), the whole
sign-off (`signoff run signoff/dsb.toml -j 6 --out build/so-full --record`,
whose figures are in runs/signoff.csv) and the project's own checks that
`make signoff` runs beside it.

| target (specification) | measured | source |
|---|---|---|
| clk_core 1,062.5 MHz at SS with OCV and 3% uncertainty | setup +2.1 ps worst (clk_core, at `trn_wr_tdata[498]`) | sign-off slack, func SS |
| hold at FF | +5.8 ps worst, functional and shift mode | sign-off slack |
| both modes timed | functional and shift mode pass setup and hold at SS, TT and FF | sign-off slack |
| slew, load and port buffers | no pin over a limit; every port buffered | sign-off electrical |
| clocks propagated, sharp edges, port registers near the mean arrival | pass: worst clock pin slew at TT 56.4 ps against 60 ps, port registers within their skew limits | sign-off clocks |
| constraints no easier than the specification, nothing unconstrained, exceptions with reasons | all three pass | sign-off sdc, constrained, exceptions |
| skew 80 ps within each clock and across clk_core, clk_link, clk_cmd | clk_core 74.8 / 76.2 ps, clk_link 58.3 / 66.8 ps (setup / hold pairs, SS); all pass at TT and FF | make check-clock-tree |
| insertion 350 ps (clk_core), 420 ps through the divider | clk_core 385.2 ps (missed), clk_link 355.4 ps and clk_cmd 315.3 ps at SS | make check-clock-tree |
| static IR 3% per rail | VDD 2.18%, VSS 0.99% | sign-off ir |
| power (no target) | 109.4 mW on the bench's workload at TT, 69.9 mW of it in the macros and 8.5 mW in the clock tree | sign-off power (estimate: typical-only SRAM views) |
| signals on M1 to M7, routed clean | DRC, LVS, grid and routing pass | sign-off drc, lvs, grid, routing |
| SLVT at most 35% of cells | 5.46% | make check-vt |
| starting utilization 53%, outline 1.2:1, fixed at RTL freeze | core 321.84 x 267.84 um, die 88,768 um2 at 1.198:1; 64.2% routed | make check-floorplan, check-vt, sign-off goals |
| read rate, 512-bit beat per clk_core cycle (68 GB/s) | 68.00 GB/s | bench run workload, sign-off bench |
| write rate, commands of at most WR_STAGE_DEPTH chunks over four links (68 GB/s) | 68.00 GB/s | bench run workload, sign-off bench |
| completion latency, no contention, at most 10 clk_core cycles | 9 | bench run latency, sign-off bench |
| release check and head advance in one clk_core cycle | no gap between back-to-back single-beat chunks | assertion in dsb_rob and bench run order |
| clk_link and clk_cmd rise with clk_core after reset and after scan shift | passes, on the RTL and on the routed netlist | bench run clocks, make check-clocks, sign-off gatesim |
| scan: every chain shifts | 8 chains of 6,432 or 6,433 flops with 3 lockup latches, every bit checked on the routed netlist | make check-scan |
| bench, coverage, mutants, equivalence | all pass; mutants caught 30 of 30 over all modules and 19 of 20 in control logic; lines 100%, branches 98.6%. The bench of commit d127ecc has had no whole run: its `--only lock,design,bench,coverage,mutants` runs pass, catching 29 of 30 and 19 of 20 in the default draw and 28 of 30 and 20 of 20 with `--seed 2` (tb/README.rst) | sign-off bench, coverage, mutants, equiv, rtl, gatesim |
| timing models of the hand-off package | within 1.69 ps of flat timing at SS and FF, both modes; the wrong model fails | make check-model and check-model-fault |
| about 50,000 instances | 119,228 cells at RTL freeze (51,477 flops) | doc/spec.rst, RTL freeze |

## Open

- clk_core insertion at SS: 385.2 ps on r31 and 373.4 ps on r49, against
  350 ps. On r49 the top tree, 261.4 ps in four stages from a `BUFx8` root
  115 um inside the pin, is over its 250 ps budget (doc/spec.rst, section
  Clock tree). The trials since r31 are in runs/clock_insertion.rst, the earlier
  structures in runs/clock_structure.rst.
- Setup at SS keeps 2.1 ps on r31 and 19.6 ps on r49 (sign-off; 12.0 ps by our
  timing), against the 20 ps aimed at. r31's were padded
  for a clock that the global-route estimate read 34 ps late, which the
  extraction rules now fix.
- Hold buffers: 35,623 on r31, 13,766 on r49, counted by class in
  runs/clock_insertion.rst.
- Hold at FF into the reorder SRAMs' write data pins: 28 endpoints miss by up
  to 3.8 ps in sign-off on r49, where our timing read 6.5 ps or more.
- No whole run has judged the release 1.1 flow, so its power, IR drop, DRC,
  LVS and run time are not measured.
- r47 and r49 were routed with the functional ports asynchronous in shift,
  which is no longer in the constraints (runs/clock_insertion.rst), so the
  committed flow pads more in shift than they did. A capture cycle is not a
  constrained mode (doc/design_review.rst, case C4).
- The eleven bench runs take 42.4 s together in sign-off's bench check
  (commit d127ecc, idle machine), over the 40 s it asks for; the counters run
  takes 24.0 s of it. Mutants 6 and 94 of the default draw and 9 and 17 of
  the draw with `--seed 2` survive, each with the reason in tb/README.rst why
  no output can differ.
- A whole run takes about five hours here, and its sign-off process alone
  grows to about 15 GB: give it the machine to itself.
- The instance count is 2.4 times the plan's estimate; runs/first_synthesis.rst
  gives the reasons.

## Using it

The sign-off command `signoff` is a tool this project needs; it judges the
design against signoff/dsb.toml, which includes the locked limits. Nothing
here stands in for it.

    make setup      # Debian packages (docutils, rumur)
    make test       # what CI runs: documents, bench with mutants and coverage,
                    # synthesis through placement, equivalence, early sign-off,
                    # floorplan, four-state reset, clocks, scan shift and SLVT checks
    make signoff    # outside CI: synthesis to GDS on 8 threads, the hand-off
                    # package, the whole sign-off and the project's own checks,
                    # with one verdict a line in build/verdicts.txt
    make handoff    # hand-off package of the final layout in build/handoff
                    # (GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, manifest)
    make check-model  # the package's timing models against flat timing
    make model      # the two Murphi models (outside CI, about 3 minutes)
    make bench      # sign-off's bench group alone
    make sim SIM_TEST=order SIM_SEED=2   # one bench run in the simulator

Which program runs each step, and their versions, is in tools/README.rst. The
specification is doc/spec.rst, the port-level behaviour doc/interface.rst, the
review findings doc/design_review.rst and the integration notes
doc/integration.rst. The testbench's runs, and the mutants that survived
them, are described in tb/README.rst. runs/ holds the records of the runs that decided
something, with the table of layout runs in runs/runs.rst.
