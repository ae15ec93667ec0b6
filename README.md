# DSB

DSB is the DMA striping and balancer block of our dual-socket 400G NIC. It sits
between the transport engines and four PCIe Gen5 x8 host controllers, two per
socket. It cuts 128-bit DMA commands into chunks of up to 512 bytes, sends each
flow's chunks to one link chosen from the tenant's home socket and the measured
load, and returns read data to the transport in per-flow order through a
reorder buffer. It is hardened flat in ASAP7 at clk_core = 1,062.5 MHz (SS,
0.63 V, 100 C) with on-block /2 and /4 clocks and 14 SRAM macros.

<img src="runs/final.png" alt="routed layout, run r27" width="420">

The design is **not signed off**. The closing whole sign-off of routed layout
r27 (`make signoff` from a clean checkout of commit 50da6c4) fails on
shift-mode hold at FF (-13.9 ps on 12 ends) and on two pins over their slew
limit, the clock-tree check misses clk_core insertion and one clk_link skew
pair at SS, and the run was stopped with its four constraint and clock checks
and its record not yet judged. Every miss stands in signoff/pending with its
figure. The RTL is frozen at commit e27429a (119,228 cells); the outline is
fixed at 321.84 x 267.84 um of core (die 326.16 x 272.16 um); see
doc/spec.rst, section RTL freeze.

## Targets and results

The routed figures are layout run r27, built by `make signoff` from a clean
checkout of commit 50da6c4, and its whole sign-off
(`signoff run signoff/dsb.toml -j 4 --record`), with power, ir, macros and
routing from a second run on the same files, recorded in runs/signoff.rst.
The project's own checks ran on the same layout and commit, the scan check
with the cell models of commit 17950c1.

| target (specification) | measured | source |
|---|---|---|
| clk_core 1,062.5 MHz at SS with OCV and 3% uncertainty | setup +72.1 ps (clk_core, at trn_rd_tready), +149.6 ps (clk_link), +295.7 ps (clk_cmd) | sign-off slack, func SS, r27 |
| hold at FF | +4.9 ps worst (clk_core), functional mode | sign-off slack, func FF, r27 |
| both modes timed | shift-mode hold passes at SS (+12.8 ps) and TT; fails at FF, -13.9 ps on 12 D pins in the ring node | sign-off slack, r27; signoff/pending |
| slew, load and port buffers | port buffers pass; 2 pins over the 320 ps slew limit (451.8 and 413.7 ps) | sign-off electrical, r27; signoff/pending |
| skew 80 ps within each clock and across clk_core, clk_link, clk_cmd | clk_core 68.1 / 68.0 ps, clk_link 69.7 / 93.7 ps, clk_cmd 25.9 / 44.1 ps (setup / hold pairs, SS); all pass at TT and FF | make check-clock-tree, r27 |
| insertion 350 ps (clk_core), 420 ps through the divider | clk_core 359.2 ps, clk_link 391.8 ps, clk_cmd 312.7 ps at SS | make check-clock-tree, r27 |
| static IR 3% per rail | VDD 2.18%, VSS 0.99% | sign-off ir, r27 |
| power (no target) | 109.3 mW on the bench's workload at TT, 69.8 mW of it in the macros and 8.2 mW in the clock tree | sign-off power, r27 (estimate: typical-only SRAM views) |
| signals on M1 to M7, routed clean | 0 detailed-route violations; DRC, LVS and grid pass | sign-off drc, lvs, grid, r27 |
| SLVT at most 35% of cells | 5.76% | make check-vt, r27 |
| starting utilization 53%, outline 1.2:1, fixed at RTL freeze | 53.1% at the start, core 321.84 x 267.84 um (1.202:1), die 88,768 um2 at 1.198:1; 64.9% routed | make check-floorplan and make check-vt, r27 |
| read rate, 512-bit beat per clk_core cycle (68 GB/s) | 68.00 GB/s | bench run workload, sign-off bench, r27 |
| write rate, commands of at most WR_STAGE_DEPTH chunks over four links (68 GB/s) | 68.00 GB/s | bench run workload, sign-off bench, r27 |
| 4 KB write commands (informational) | 26.88 GB/s | bench run workload, sign-off bench, r27 |
| completion latency, no contention, at most 10 clk_core cycles | 9 | bench run latency, sign-off bench, r27 |
| release check and head advance in one clk_core cycle | no gap between back-to-back single-beat chunks | assertion in dsb_rob and bench run order |
| clk_link and clk_cmd rise with clk_core after reset and after scan shift | passes, on the RTL and on the routed netlist | bench run clocks, make check-clocks, sign-off gatesim on r27 |
| scan: every chain shifts | 8 chains of 6,432 or 6,433 flops with 3 lockup latches, every bit checked | make check-scan, r27 |
| bench, coverage, mutants, equivalence | all pass; mutants caught 30 of 30 over all modules and 19 of 20 in control logic | sign-off bench, coverage, mutants, equiv, rtl, gatesim, r27 |
| timing models of the hand-off package | within 1.84 ps of flat timing at SS and FF | make check-model, r27 |
| about 50,000 instances | 119,228 cells at RTL freeze (51,477 flops) | doc/spec.rst, RTL freeze |

## Open

- Shift-mode hold at FF in the ring node, slew at two pins (one on the
  `scan_en` tree, one a repair buffer), clk_core insertion at SS (26 ps over on
  r25, 9 ps over on r27) and one clk_link skew pair at SS (93.7 ps), each
  listed with its cause in signoff/pending. The clock structure and its three
  tried forms are in runs/clock_structure.rst; the insertion figure is derived
  in doc/spec.rst, section Clock tree.
- The clocks, sdc, constrained and exceptions checks and the record were not
  judged on r27 (runs/signoff.rst). On r14, sdc, constrained and exceptions
  passed and clocks failed only on clock pin slew at TT (70.86 ps against
  60 ps); our own timing of r27 reads 64.5 ps at TT on 3 clock pins. The early
  run on r27's placed layout passes sdc, constrained and exceptions.
- Hold buffers: 45,149 on r27 (23,823 after the tree, 21,316 after global
  routing) against 33,962 on r14 and 29,420 on r25; the rise after global
  routing on r27's placement has not been traced.
- `make signoff` ran from a clean checkout of 50da6c4 through the layout, the
  views and most of the sign-off command; it was stopped while the timing
  audits, which take about two hours each at this size and run one after the
  other, were still going, so its own-check loop did not run. The project's
  checks ran on the same layout one by one. The scan check needed gate-level
  models of the sized clock gates, added in commit 17950c1. The hand-off
  package and its model check came after 50da6c4 and ran on r27 separately
  (runs/handoff.rst).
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
