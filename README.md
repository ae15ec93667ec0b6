# DSB

DSB is the DMA striping and balancer block of our dual-socket 400G NIC. It sits
between the transport engines and four PCIe Gen5 x8 host controllers, two per
socket. It cuts 128-bit DMA commands into chunks of up to 512 bytes, sends each
flow's chunks to one link chosen from the tenant's home socket and the measured
load, and returns read data to the transport in per-flow order through a
reorder buffer. It is hardened flat in ASAP7 at clk_core = 1,062.5 MHz (SS,
0.63 V, 100 C) with on-block /2 and /4 clocks and 14 SRAM macros.

<img src="runs/final.png" alt="routed layout, run r14" width="420">

The design is **not signed off**: the whole sign-off run of the routed layout
ends in SIGNOFF FAIL (22 checks pass; slack and electrical fail, four timing
checks were not judged within their time-out, and no figures are recorded
yet), and every check that fails stands in signoff/pending with its figure. The RTL is frozen at commit e27429a (119,228 cells, core
321.84 x 267.84 um); see doc/spec.rst, section RTL freeze.

## Targets and results

Figures come from the runs named; the routed figures are layout run r14
(flow of commit 4e5faa9, frozen RTL e27429a) and its whole sign-off,
`signoff run signoff/dsb.toml -D work=build/r14 -j 4`, recorded in
runs/signoff.rst.

| target (specification) | measured | source |
|---|---|---|
| clk_core 1,062.5 MHz at SS with OCV and 3% uncertainty | setup +26.0 ps (clk_core), +100.8 ps (clk_link), +649.9 ps (clk_cmd) | sign-off slack, func SS, r14 |
| hold at FF | +5.1 ps worst (clk_core), functional mode | sign-off slack, func FF, r14 |
| both modes timed | shift-mode hold fails: -76.3 ps at SS, -62.1 ps at FF, 39 to 43 ends in the ring node | sign-off slack, r14; signoff/pending |
| slew, load and port buffers | fails only on port buffers (trn_rd_tready, scan_out[7]) | sign-off electrical, r14; signoff/pending |
| skew 80 ps within each clock and across clk_core, clk_link, clk_cmd | clk_core 94.3 / 103.1 ps, clk_link 68.2 / 83.0 ps, clk_cmd 32.6 / 53.8 ps (setup / hold pairs, SS) | make check-clock-tree, r14 |
| insertion 350 ps (clk_core), 420 ps through the divider | 449.4 ps, clk_link 435.8 ps, clk_cmd 384.6 ps at SS | make check-clock-tree, r14 |
| static IR 3% per rail | VDD 2.18%, VSS 0.99% | sign-off ir, r14 |
| power (no target) | 107.0 mW on the bench's workload, 69.8 mW of it in the macros | sign-off power, r14 |
| signals on M1 to M7, routed clean | 0 detailed-route violations; DRC, LVS and grid pass | sign-off drc, lvs, grid, r14 |
| SLVT at most 35% of cells | 6.70% | make check-vt, r14 |
| starting utilization 53%, outline 1.2:1, fixed at RTL freeze | 53.1% at the start, 321.84 x 267.84 um (1.202:1); 63.5% routed | floorplan log and make check-vt, r14 |
| read rate, 512-bit beat per clk_core cycle (68 GB/s) | 68.00 GB/s | bench run workload, commit 767bd3c |
| write rate, commands of at most WR_STAGE_DEPTH chunks over four links (68 GB/s) | 68.00 GB/s | bench run workload, commit 767bd3c |
| 4 KB write commands (informational) | 26.88 GB/s | bench run workload, commit 767bd3c |
| completion latency, no contention, at most 10 clk_core cycles | 9 | bench run latency, commit 767bd3c |
| release check and head advance in one clk_core cycle | no gap between back-to-back single-beat chunks | assertion in dsb_rob and bench run order |
| clk_link and clk_cmd rise with clk_core after reset and after scan shift | passes, on the RTL and on the routed netlist | bench run clocks, make check-clocks, sign-off gatesim on r14 |
| bench, coverage, mutants, equivalence | all pass | sign-off bench, coverage, mutants, equiv, rtl, gatesim, r14 |
| about 50,000 instances | 119,228 cells at RTL freeze (51,477 flops) | doc/spec.rst, RTL freeze |

## Open

- Shift-mode hold at every corner and two ports without a buffer, as listed
  in signoff/pending, and the clocks, sdc, constrained and exceptions checks,
  which a time-out left unjudged on r14 (the configuration now allows three
  times as long); runs/signoff.rst gives the diagnosis, two trial fixes
  (r17, r18) and the next step.
- Clock-tree targets: skew and insertion delay are over their targets at SS
  (table above; runs/clock_skew.rst). The routed tree is about 70 ps more
  skewed than the tree builder's estimate.
- The instance count is 2.4 times the plan's estimate; runs/first_synthesis.rst
  gives the reasons.
- The balanced scan chains (eight of 6,432 or 6,433 flops, three lockup
  latches) and the designed `scan_en` tree of 526 buffers have been run through
  the clock tree only (run r21, runs/scan_chains.rst); the routed layout r14
  and its sign-off still have the old chains.
- `make signoff` has not yet run as one command: for r14 its parts ran one by
  one (`make gds`, `make views`, the sign-off run and each project check).
- The hand-off package of r14 is built, and its timing models are checked
  against flat timing of the routed block (runs/handoff.rst); nothing of the
  package is committed.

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
