=================
DSB design review
=================

Before design work the plan was reviewed by reviewers who had only the requirements and
the plan. They worked concrete cases through it to break it, recomputed its budgets and
reported only faults they could show, each with a failing case. Their findings R1 to R17
were fixed in the plan. A second review of the plan found six more cases, S1 to S6, which
were fixed the same way. No requirement was eased.

The last column names the check that covers each case. The testbench runs are workload,
latency, order, balance, backpressure, errors, ring, reset_alone, reset_min, clocks and
counters, as *DSB testbench* describes them, and all eleven pass. The two Murphi models
pass under ``make model``, and the first synthesis is recorded in ``runs/``. A row is
covered once the checks that it names exist and pass, and open where one of them is still
to come or does not pass yet. The layout checks refer to the routed layout r31 and the sign-off checks run
on it (``runs/closing_fixes.rst``), which are all but the timing audits, or to r27's
whole sign-off run where r31 has not been judged (``runs/signoff.rst``); the clock-tree
targets under R2 are still missed.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - case
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - A counter divider with clk_link from bit 0 and clk_cmd from inverted bit 1 makes
       clk_cmd rise when clk_link falls. Timing then gives clk_cmd to clk_link paths
       1,882 ps where silicon has 941 ps.
     - Both divided clocks come from clock gates on clk_core with enables from the
       counter, and clk_cmd passes only pulses that clk_link also passes.
     - covered by the clocks run, which checks every clk_cmd rise against clk_link and
       clk_core rises, and generated clocks whose edges match the simulated waveform
   * - R2
     - serious
     - A flop divider (about 70 ps) and a test multiplexer (about 43 ps) put the west
       link registers near 433 ps of insertion against 420 ps, and 113 ps from
       clk_core at crossing registers against 80 ps.
     - Clock gates at the root (about 35 ps), divided trees balanced to clk_core, no
       test multiplexer on the divided clocks.
     - open: the clock-tree check (``make check-clock-tree``) on the routed layout
       r31 reads 385.2 ps of clk_core insertion and 355.4 ps on clk_link at SS, with
       every skew within 80 ps (r27: 359.2 ps, 391.8 ps and 93.7 ps on one clk_link
       hold pair; r14: 449.4 ps, 435.8 ps and 103.1 ps of clk_core skew);
       ``runs/clock_structure.rst``, ``runs/closing_fixes.rst``
   * - R3
     - serious
     - With ``rst_n`` falling just before a clk_cmd rise and ``cmd_valid`` high,
       synchronous resets behind a stopped divider let ``cmd_ready``,
       ``trn_wr_tready`` and ``lnkN_cpl_ready`` take transfers after the reset began,
       and a stopped clk_link leaves ``lnkN_req_valid`` high through the reset.
     - A reset synchronizer per domain, cleared asynchronously, gates every valid and
       ready output. The divider keeps clocking in reset, with both gates forced open
       and the counter held at 0.
     - covered by the reset_alone and reset_min runs, which assert ``rst_n`` in each
       clk_core phase of a clk_cmd cycle with traffic on every port and check that
       nothing is taken
   * - R4
     - serious
     - After ``rst_n`` alone the flow-state macro still holds flow 5 on its link with
       sequence 40 while the ROB expects 0, so flow 5 never releases and the 128
       groups fill up. At power-up every row is random, in four-state simulation the
       first lookup reads X, and the shipped macro models OR a write into the old word.
     - Valid vectors in flops for the flow-state and affinity memories, cleared by
       ``rst_n``, and our own models of all four macro types with a write that replaces
       the word.
     - covered by the reset_alone run, which reuses the same flows after the reset,
       and the ring run, which rewrites an affinity entry with fewer ones and reads it
       back, and the four-state reset check (``make check-reset-x``), in which no
       control output is unknown after reset
   * - R5
     - serious
     - Outstanding counts in the flow-state macro need a read and a write per command
       and another pair per finished chunk, two accesses a cycle on a one-access macro.
       A lost decrement pins a flow to its link for good.
     - The macro holds the link, next sequence and statistics only. Reads are
       outstanding until released, by comparison with the ROB's release sequence, and
       writes by a search of the flow's current link.
     - covered by the balance run, which moves flows at full rate, and the Murphi
       message model, which checks that no flow moves with a chunk outstanding
   * - R6
     - serious
     - A dropped 1 KB write (reserved bit set) followed by a valid 512-byte write. The
       dropped command's beats fill the valid chunk's staging, and every later write is
       shifted or the stream stalls. An early or late tlast does the same.
     - A dropped write with data pushes a discard entry and its beats are discarded
       through tlast. tlast is checked against the length, mismatches are counted and
       the stream lines up again at the next command.
     - covered by the errors run, with a dropped write, an early tlast and a late
       tlast, each followed by checked writes
   * - R7
     - serious
     - Group 20 of flow F is picked in cycle p, the successor search at p + 1 finds
       nothing, and group 21 of F, installed at p + 3, never becomes head. Flow F stops,
       and then every read.
     - A release sequence per flow. A group is head at install when its tag equals the
       release sequence, with a bypass for a pick of its flow in the same cycle.
     - covered by the Murphi pipeline model, with install and pick at every offset,
       and the order run, with a read issued while its predecessor releases
   * - R8
     - serious
     - With one store-and-forward staging entry per link, an entry is busy about 26
       clk_core cycles a chunk, so 512-byte writes over three links reach 0.92 of
       68 GB/s, and a command of several chunks runs at one link's rate at any depth.
     - The header rides beside the first beat and beats are freed as they leave. The
       specification derives the rates, and the write target is measured with
       commands of at most ``WR_STAGE_DEPTH`` chunks over four links, with the 4 KB
       rate printed for information.
     - covered by the workload run (``wr_gbytes_per_s``, ``wr_4k_gbytes_per_s``) and
       the derivation in *DSB specification*, section Rates and sizes
   * - R9
     - serious
     - Bands and macro rows of 35 + 84 + 84 + 35 um in a 249 um core leave 11 um
       between the rows for a group table and picker of about 2,100 um2, and depth 2
       overfills the link bands.
     - Abutted macro rows, the group table and picker in the west band, link bands of
       about 44 um with staging spreading into the corners, and the outline taken from
       the first synthesis.
     - covered by the trial placement and the routed runs (``runs/placement.rst``,
       ``runs/global_route.rst``, ``runs/macro_rows.rst``, ``runs/runs.rst``): the
       outline from the first synthesis, no overflow short of free tracks, and
       the layout picture
   * - R10
     - serious
     - Without clock gating about 22,000 load multiplexers bring synthesis near 72,000
       cells, and about 12,000 hold buffers come on top after layout.
     - One clock gate per 512-bit beat or table row, hold buffers in the estimate, and a
       count at the first synthesis before ``WR_STAGE_DEPTH`` is set.
     - covered by the first synthesis, 118,957 cells and 51,477 flops at depth 1,
       recorded in ``runs/``
   * - R11
     - serious
     - An error completion without data never fills its group, so the flow's head never
       releases and every read stops once the 128 groups are used.
     - An error completion closes its group and frees its tag, and the chunk is released
       with the error flag.
     - covered by the errors run
   * - R12
     - moderate
     - ``trn_rd_tready`` would have to hold or advance about 525 output flops within
       248 ps after the 612 ps budget, 14 ps short.
     - A ready input drives only its valid flop and a few read-pointer copies, and each
       512-bit output is a 2:1 multiplexer of a two-entry buffer.
     - covered by the backpressure run for the function, and by sign-off's
       functional setup and hold at every corner on the routed layouts r27
       (``runs/signoff.rst``) and r31 (``runs/closing_fixes.rst``), which pass at
       the ready pins (+72.1 ps at SS on r27 behind the ready input's port buffer;
       on r31 every path passes, the worst, +2.1 ps, from a write data input)
   * - R13
     - moderate
     - Two 4 KB reads on flows A and B released interleaved make one tlast-ended packet
       with data of both, which AXI4-Stream allows only with different TIDs.
     - ``trn_rd_tid`` carries the flow.
     - covered by the order run, which checks the packets of each TID
   * - R14
     - moderate
     - A 10-bit stamp at clk_link wraps after 1.93 us, so a 2.1 us latency reads as
       0.17 us and the balancer prefers the slowest link.
     - A unit of 8 clk_link cycles (15.06 ns), saturation at 1,023 units (15.4 us) and
       a 2-bit wrap count per tag.
     - covered by the balance run with one slow link
   * - R15
     - moderate
     - A figure named rd_gbps reads as gigabits per second, one eighth of 68 GB/s.
     - The figures are named ``rd_gbytes_per_s`` and ``wr_gbytes_per_s``.
     - covered by the workload run, which prints the names that the sign-off targets
       use
   * - R16
     - moderate
     - M6 and M8 are both horizontal, so M8 supply pins meet M6 straps only where they
       overlap, and the IR check has no real path.
     - Vertical M7 straps between M6 and M8.
     - covered by sign-off's IR check on the routed layouts r27 and r31: 2.18% on
       VDD and 0.99% on VSS against 3%
   * - R17
     - moderate
     - A completion from before an ``rst_n`` alone arrives after it and hits a reused
       tag.
     - Controllers reset their application side with ``rst_n`` and drop old
       completions, as the integration notes say, and beats for a free tag are dropped
       and counted.
     - covered by the errors run with an unknown tag


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - case
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - S1
     - serious
     - clk_link and clk_cmd are made inside the block. A controller that divides
       clk_core by itself may come up on the other phase and then launch and sample the
       link ports one clk_core cycle off, at edges where the block's link registers do
       not clock.
     - ``phase_link`` and ``phase_cmd`` outputs, registered, high in each clk_core cycle
       that ends with a divided clock's rise. Controllers and queue managers align to
       them.
     - covered by the clocks run, which checks both outputs against the divided edges
       after reset and after a scan shift
   * - S2
     - serious
     - A zero-length write is dropped. If it pushed a discard entry like other dropped
       writes, it would swallow the next write command's beats through its tlast and
       shift every later write.
     - A dropped command of length 0 owns no transport beats and pushes no discard
       entry.
     - covered by the errors run, with a zero-length read and a zero-length write
       each followed by checked writes
   * - S3
     - moderate
     - A read accepted by a controller just before ``rst_n`` completes after the reset,
       when its tag already belongs to a new request, and its data land in the new
       group.
     - Controllers discard completions of requests accepted before ``rst_n``, or hold
       ``req_ready`` low until they have drained. Beats for a free tag are dropped and
       counted.
     - covered by the errors run, with a completion to a free tag counted in
       CNT_CPL_UNKNOWN, and the reset_alone run, whose link model drops old completions
   * - S4
     - moderate
     - A link that saw one slow burst keeps its high latency average once it falls idle,
       since only completions update it, and flows never return to it.
     - While a link has no read tag in use, its average decays by an eighth every 256
       clk_link cycles.
     - covered by the balance run, in which flows return home after a slow period
   * - S5
     - serious
     - With a registered ready, a beat presented in the cycle after the block's buffer
       filled is lost or repeated unless something takes it, and a ready input that
       drives 512 bits fails timing.
     - Pin registers with a skid entry on every input stream, and on every output
       stream a two-entry buffer whose ready drives only the valid flop and a few
       read-pointer copies.
     - covered by the backpressure run, with random ready and valid gaps on every port
       and every beat checked once, and by sign-off's functional timing of the
       routed layouts r27 and r31, which passes at the ready pins
   * - S6
     - serious
     - A 128 KB read has 256 chunks, so its lookup leaves the flow's next sequence equal
       to its release sequence and the flow reads as idle while the splitter still
       emits the chunks. A move then breaks the rule that a flow moves only with
       nothing outstanding.
     - A read held in the splitter with chunks left to emit counts as outstanding.
     - covered by the balance run, with a 64-byte read behind a 128 KB read still held
       in the splitter and the tenant moved, once with 256 chunks and nothing released
       yet, and once with 257 chunks and chunk 0 released


Clock tree review
=================

The clock structure of release 1.1 (copies of the clk_core data gates, the insertion
budget, the functional inputs taken as asynchronous in shift, since dropped) was
reviewed by a reviewer
who had only the requirements and the changed specification. The cases and what was done
with each follow. A row marked open is listed in ``signoff/pending`` or in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - case
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - C1
     - serious
     - An SRAM clock buffer fed from the leaf of its nearest register would be gated if
       that register sits behind a data gate, or on the wrong clock if that register is
       a clk_core flop beside a clk_link macro.
     - The text was unclear, the flow is not: the buffer is fed from the input of a leaf
       buffer found by walking the SRAM's own clock net through buffers and inverters
       only, so never through a data gate or a divider. The specification now says so.
     - sign-off's gatesim, which runs the bench on the final netlist, and its equiv
       check of the final netlist, which compares each register's and macro's clock
   * - C2
     - serious
     - A budget of 420 ps for clk_link against 350 ps for clk_core builds a 70 ps offset
       into the crossing paths, where the derates take another 35 ps.
     - The divided trees now have the clk_core budget, and 420 ps is only the
       requirement's ceiling.
     - ``make check-clock-tree``, three clocks merged, at SS and FF
   * - C3
     - serious
     - Nothing holds a copy at its group, and no result shows 350 ps met.
     - The copies are placed at their groups and the tree builder may move them. Held
       there (run r43) every clock came out later. Moved, they broke the clk_link skew
       (run r42), so the built tree is now evened out by skew alone before the timing
       repair. The routed result is in the specification's table.
     - ``make check-clock-tree`` on each routed layout, and the release run
   * - C4
     - serious
     - The reason for taking inputs as asynchronous in shift holds for every D pin, and
       a capture cycle (``scan_en`` low, ``test_mode`` high) is timed nowhere.
     - Sign-off times the D pins in shift, and the constraints keep that. Capture is not
       one of the specification's modes, which the requirements leave to the project.
       The input exception was dropped: the functional ports keep their clocked shift
       budgets with a minimum delay of 0.
     - open: a capture mode is not constrained (README)
   * - C5
     - serious
     - Shift hold padding is counted at 8 ps a ``BUFx2`` and guarded by a setup slack
       read once, so a long chain can break functional setup at SS.
     - The guard now needs 20 ps of functional setup slack plus 25 ps for each cell of
       the chain, and sign-off's setup at SS judges every padded path after the pass. The chains of run r49 hold at
       most two cells.
     - sign-off slack, setup at SS in both modes
   * - C6
     - serious
     - The SRAM clock pins are kept under 60 ps at TT, not built to a limit at SS.
     - The 60 ps is sign-off's clock pin slew limit for the kit, judged at the typical
       corner; the tree aims at 70 ps at SS so that it holds.
     - sign-off clocks, clock pin slew at TT
   * - C7
     - minor
     - The list of functional inputs is not given, the reset synchronizers are not on
       the chains, and the exception needs a proof or an assertion.
     - The list is every input but the clocks, ``test_mode``, ``scan_en``, the scan
       inputs and the two resets, which keep their own bounds. No functional input
       reaches a reset synchronizer. The exception has since been dropped. The scan
       shift test toggles every functional input in every shift cycle and checks every
       chain bit.
     - ``make check-scan`` on the routed netlist
   * - C8
     - minor
     - The ring tree is said to run 120 ps late in shift and to land on the mean
       clk_core arrival.
     - The 120 ps was run r14's, before the ring multiplexer's input was moved; the
       text now says so.
     - ``make check-clock-tree``, shift mode
   * - C9
     - minor
     - The ``scan_en`` tree still counts 737 gate SE pins, while the copies add about a
       thousand.
     - The copies (1,348 on run r49) join the nearest leaf; each adds 0.41 fF to a leaf
       built for 100 flop pins of 1.05 fF.
     - sign-off electrical, slew and load of the ``scan_en`` nets

Cases from the ordering models
==============================

The two Murphi models found the seven failing cases below. The rule that each one fixed
is in *DSB specification*, section Ordering models, and every case is now a case of the
named testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - case
     - failing case
     - rule
     - covered by
   * - M1
     - A read of 256 chunks counted at lookup but not yet emitted leaves the next
       sequence equal to the release sequence, and the flow moves.
     - 8-bit sequences against 128 groups, and a read held in the splitter counts as
       outstanding.
     - balance run, a 64-byte read behind a 128 KB read held in the splitter
   * - M2
     - A write chunk in the splitter's chunk register is in no link queue yet, so a
       read of its flow looked up in that cycle sees the flow idle and moves it.
     - The outstanding test covers both splitter stages and the chunk register.
     - balance run, a read following a still-outstanding write of its flow
   * - M3
     - A dropped write's discard entry pushed at decode overtakes the route entry of a
       write still in the splitter, and that write's beats are discarded.
     - The discard entry is pushed in turn.
     - errors run, a dropped write between two good ones
   * - M4
     - A zero-length write with a discard entry swallows the next write's beats.
     - A zero-length write pushes no discard entry.
     - errors run, zero-length writes before checked writes
   * - M5
     - A beat sent after an error beat lands in the group of the request that reused
       the tag.
     - An error beat closes its tag at once, and the controller sends nothing more on
       it.
     - errors run, an error beat without ``cpl_last`` and the tag reused
   * - M6
     - The group offer and ``lq_ready`` show a chunk one link edge late, so a chunk in
       the next cycle takes the same group or overfills the queue.
     - The splitter allows for the late registers.
     - backpressure run, a full link queue under held ``req_ready``
   * - M7
     - A group installed in the cycle of its predecessor's pick misses the successor
       search and never becomes head.
     - The head test at install, with a bypass for a pick in the same cycle.
     - latency run, back-to-back single-beat reads with the first completion delayed,
       and order run, chunks completed out of order with a swept delay
