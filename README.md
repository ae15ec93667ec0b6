# DSB

DSB is the DMA striping and balancer block of our dual-socket 400G NIC. It sits
between the transport engines and four PCIe Gen5 x8 host controllers, two per
socket. It cuts 128-bit DMA commands into chunks of up to 512 bytes, sends each
flow's chunks to one link chosen from the tenant's home socket and the measured
load, and returns read data to the transport in per-flow order through a
reorder buffer. It is hardened flat in ASAP7 at clk_core = 1,062.5 MHz (SS,
0.63 V, 100 C) with on-block /2 and /4 clocks and 14 SRAM macros.

<img src="runs/final.png" alt="routed layout, run r52" width="420">

The design is **not signed off**. Release 1.0 (doc/release-1.0.rst) is layout r31
and its hand-off package. The whole sign-off of r31, made by
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit d619335,
ended in SIGNOFF PASS, with 27 checks passed and the rest having nothing to
judge (runs/signoff.rst). Every project check passed but one, and so
`make signoff` failed: our clock-tree check misses clk_core insertion at SS, 385.2 ps against 350 ps.
Three clock structures have missed that target (runs/clock_structure.rst), so
it stands in signoff/pending with its figure and cause. The RTL is
frozen at commit e27429a (119,228 cells); the outline is fixed at
321.84 x 267.84 um of core (die 326.16 x 272.16 um); see doc/spec.rst, section
RTL freeze.

The flow of this commit builds layout r52, not r31. It is the flow of release 1.1
(commits 988debc to 8065bd2), which copies each data clock gate into groups of at most
32 registers, prices the clock tree and the repairs by the kit's extraction rules and
lets hold repair use the HB delay cells, and it ends the route stage with a hold ECO
that times hold at FF by the kit's extraction, as sign-off does (commits 8a08c8a to
672b66e; runs/sram_hold.rst). Release 1.1 has not been made, and no whole run has judged
r52: the section below lists what was judged on it and what was not.

## Layout r52

`signoff run signoff/dsb.toml -j 8 --only placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,electrical,equiv,rtl,structure,crossings,gatesim,size,goals --out build/so-r52 --record -D work=build/eco`
judged r52 at commit 3fee7e7 (runs/signoff.rst, section Checks on r52), and the
project's own checks ran on the same layout. A clean checkout of commit 13af0ba
rebuilt r52 with `make gds DSB_THREADS=8`: final DEF and netlist byte for byte equal, and placed DEF equal to r50's. The
sign-off figures that this run renewed in runs/signoff.csv are r52's; the bench
figures and the timing audits' counts there are still r31's.

| target (specification) | measured on r52 | source |
|---|---|---|
| clk_core 1,062.5 MHz at SS with OCV and 3% uncertainty | +18.2 ps worst (`trn_wr_tdata[367]` to `u_wr_in.pin_data[367]`); shift mode +618.6 ps | sign-off slack, func SS |
| hold at FF | +3.0 ps worst, functional and shift mode (`u_rob.gen_bank[0].u_low.u_macro/wd_in` from `u_xbar.gen_link[0].gen_entry[1].data[229]`) | sign-off slack |
| both modes timed | pass: 42 of 42 items, setup and hold in both modes at SS, TT and FF | sign-off slack |
| slew, load and port buffers | pass: 13 of 13 items | sign-off electrical |
| skew 80 ps within each clock and across clk_core, clk_link, clk_cmd | within 80 ps at SS, TT and FF in both modes, 79.1 ps worst (clk_link hold pair at SS) | make check-clock-tree |
| insertion 350 ps (clk_core), 420 ps through the divider | clk_core 373.4 ps (missed), clk_link 389.7 ps and clk_cmd 341.8 ps at SS | make check-clock-tree |
| static IR 3% per rail | VDD 2.18%, VSS 0.99% | sign-off ir |
| power (no target) | 113.8 mW on the bench's workload at TT, 69.9 mW of it in the macros and 15.3 mW in the clock tree | sign-off power (estimate: typical-only SRAM views) |
| signals on M1 to M7, routed clean | DRC, LVS, grid and routing pass | sign-off drc, lvs, grid, routing |
| SLVT at most 35% of cells | 2.98% | make check-vt |
| starting utilization 53%, outline 1.2:1, fixed at RTL freeze | 53.1% at the floorplan, core 321.84 x 267.84 um; 62.6% routed | make check-floorplan, check-vt |
| netlist against RTL, bench on the final netlist | equiv, rtl, structure, crossings pass; gatesim 22 of 22 | sign-off |
| clk_link and clk_cmd rise with clk_core after reset and after scan shift | passes on r52's routed netlist (gatesim) and on the RTL (check-clocks) | sign-off gatesim, make check-clocks |
| scan: every chain shifts | 8 chains of 6,432 or 6,433 flops with 3 lockup latches, every bit checked on the routed netlist | make check-scan |
| timing models of the hand-off package | within 1.59 ps of flat timing at SS and FF, both modes; the wrong model fails | make check-model and check-model-fault |

Not judged on r52: sign-off's clocks, sdc, constrained and exceptions checks,
whose two timing audits take about three and a half hours here, and the bench,
coverage and mutants checks, whose sources are those of release 1.0 and which CI
runs on every landing. The constraints are those that passed the audits on r31.
The run ended in SIGNOFF FAIL on one check, goals: its three items on the die's
area and outline passed, and its three on the bench's bandwidth and latency had
no figure, since the bench check was not in the run; they passed in the whole
run on r31, on the same RTL and bench.

## Targets and results of release 1.0

Every figure below comes from the whole run on r31, except where a row names another: layout r31 rebuilt by the flow of commit
d619335 on 8 threads from r27's synthesized netlist, whose inputs are unchanged (final DEF byte for byte equal to r31's), the whole
sign-off (`signoff run signoff/dsb.toml -j 6 --out build/so-full --record`,
which recorded its figures in runs/signoff.csv before r52's renewed some of them) and the project's own checks that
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

- clk_core insertion at SS: 373.4 ps on r52 and 385.2 ps on r31, against
  350 ps. On r52, as on r49, the top tree, 261.4 ps in four stages from a `BUFx8` root
  115 um inside the pin, is over its 250 ps budget (doc/spec.rst, section
  Clock tree). The trials since r31 are in runs/clock_insertion.rst, the earlier
  structures in runs/clock_structure.rst.
- Setup at SS keeps 2.1 ps on r31 and 18.2 ps on r52 (sign-off; 12.5 ps by the
  router's timing), against the 20 ps aimed at. r31's were padded
  for a clock that the global-route estimate read 34 ps late, which the
  extraction rules now fix.
- Hold buffers: 35,623 on r31, counted by class in runs/clock_insertion.rst; on
  r52 13,766 from the routed repair, as on r49, 732 shift hold cells and 88 from
  the hold ECO.
- The router's timing reads hold at FF up to 14 ps better than sign-off's, so
  the flow finds the last hold misses with OpenROAD's extraction and timer in
  the hold ECO (runs/sram_hold.rst). That ECO leaves out paths from and to
  ports, whose budgets it does not measure as sign-off does; only the router's
  repair, with its 5 ps margin, keeps them, and they passed sign-off on r50 to
  r52.
- No whole run has judged the flow of this commit. On r52 sign-off's clocks,
  sdc, constrained and exceptions checks and the bench, coverage and mutants
  checks were not run, and runs/signoff.csv holds r52's figures for the checks
  that ran and r31's for the others.
  Power on the workload is 113.8 mW at TT on r52 against 109.4 mW on r31: the
  macros take 69.9 mW on both, and the clock tree 15.3 mW against 8.5 mW. The
  flow of release 1.1 changed the tree (gate copies, trunks on M5 to M7); how
  much of the rise each change brings was not measured.
- A capture cycle is not a constrained mode (doc/design_review.rst, case C4).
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
