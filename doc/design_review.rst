Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding below came with a concrete failing case. The fixes are part of the
specification, and each row names the test or run that covers it. Rows R1 to
R11 come from the first review of the plan, rows C1 to C3 from a second one,
row C4 from a failing case found on the tiles of release 1.4, rows L1 to L7
from a review of the closed layouts against the limits that joined at the RTL
freeze, rows P1 to P3 from a review of power at the specification's corner,
rows V1 and V2 from a review of the verification against the specification,
and rows K1 to K4 from a review of the clock structure of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four 10 GeV constituents at phi 0 and eta 0, 22, 44, 300. Adding the
       subjets' squared masses and pT_i pT_j dR2 drops the terms
       (pT_j/pT_i) m_i^2 + (pT_i/pT_j) m_j^2, so the three-constituent subjet
       reads 5.07 GeV^2 in the model against 5.53 GeV^2 from the small-angle
       sum over pairs, and tau-like jets read low.
     - high
     - Each slot keeps q = m^2/pT. A merge forms
       q_i + q_j + pT_i pT_j dR2/(pT_i + pT_j) with a third divider on the
       same divisor, and the tests form m^2 = pT q.
     - model unit test ``test_review_r1_massive_subjet_mass``, bench run ``review``
   * - R2
     - pT 40 at phi 508 and pT 40 at phi -508 merge first, and a whole-value
       centroid gives 0 instead of -512.
     - medium
     - phi_j is replaced by phi_i plus the wrapped difference before the
       centroid, and the result is reduced modulo 2^10.
     - model unit test ``test_review_r2_pair_across_wrap``, bench runs ``review`` and ``random``
   * - R3
     - Slots at eta 0, 4, -6, -13 (pT 40, phi 0). Slot 0 rebuilds its
       neighbour from a stale copy of itself and (0, 2) merges instead of
       (2, 3).
     - medium
     - Slots i and j never rebuild from the step-2 broadcasts. The merged
       slot's neighbour is written outright from its own min-tree pass.
     - model unit test ``test_review_r3_merge_sequence_against_brute_force``, bench runs ``review`` and ``random``
   * - R4
     - An event with one jet. Without a fixed jet count the end of the event
       is seen only at the next ``in_first``, so ``out_last`` comes late or
       never.
     - high
     - Every event carries exactly eight jets, padded with empty jets. Other
       counts are framing errors with a stated outcome.
     - bench runs ``partial`` and ``framing``, latency figure of ``workload``
   * - R5
     - At power-up the root clock gate closes one cycle into reset, so
       registers behind it never see the reset edge.
     - high
     - The synchronized reset forces every clock-gate enable on, and the
       internal reset lasts 8 cycles after ``rst_n`` rises.
     - gate simulation from random and all-ones starts, four-state run
   * - R6
     - A jet in the first cycle after a core reset reaches its tests before
       the fresh configuration copy arrives.
     - high
     - Events are refused after a core reset until the copy has reached every
       tile, with a stated bound.
     - bench run ``core_reset``
   * - R7
     - Old subjet window [100, 200], new [300, 400], m^2 = 250. A tile that
       reads between the two register writes sees [100, 400] and passes.
     - medium
     - Each tile keeps pending, latest and active copies. The latest copy
       holds the last whole broadcast, and the active copy takes it only
       when the tile starts loading a jet.
     - bench run ``config_update``
   * - R8
     - With a toggle handshake, a ring reset after an odd number of updates
       makes the core copy the defaults in mid-traffic.
     - medium
     - Four-phase request and acknowledge. The core copies on a rising
       request and discards a copy whose request falls right after capture.
     - bench run ``ring_reset``
   * - R9
     - Jet buffers of 8 x 16 x 64 bits need about 2,990 um2, more than the
       top's planned cell area in a 10 um strip.
     - high
     - Jet buffers keep only the 35 stored bits. The strip is planned at about
       20 um.
     - cell area at the first synthesis, utilization of the first top
       placement
   * - R10
     - Eight result ports into one collector need 397 to 529 wires across the
       strip against 364 tracks.
     - high
     - One result bus chained through the columns with a register stage each,
       and the collector grants tiles in jet order.
     - global-route overflow and congestion map of the first top placement
   * - R11
     - 520 ps holds 17 to 21 LVT stages at normal loads, not 28, and a
       two-level binary min-tree stage needs 20 to 22.
     - medium
     - Budget of about 20 stages a cycle. The min tree compares six pairs of
       four in parallel, 16 to 4 to 1 in two cycles.
     - placed timing at SS with the min tree's and the distance pipeline's
       worst paths
   * - C1
     - Active mass window 40 to 80, new window 90 to 130. The lower limit
       reaches a tile's pending copy in cycle t and the upper in t+1. A load
       that starts between them activates 90 to 80 and rejects every mass.
     - high
     - The broadcast marks its last word (``cfg_last``). The latest copy
       takes the pending copy only in the cycle after the marked word, and a
       load takes the latest copy, so it never sees a broadcast in part.
     - bench run ``config_update``, tile unit bench case ``tile_config``
       (a load between the words of a broadcast)
   * - C2
     - After a core reset the ring raises a copy request. A commit during
       that handshake hits held shadow registers and is lost.
     - high
     - The ring keeps its committed value apart from the shadow registers and
       copies it again once the running handshake has ended.
     - bench run ``reset_commit`` (commits 0 to 6 ring cycles after
       ``rst_n`` rises), and ``ring_reset`` for commits during other copies
   * - C3
     - Event A with 16 constituents in jet 0 and seven empty jets, event B at
       once. B's jet 0 arrives while feeder 0 still drains A's jet, and a
       dropped jet misaligns every later event.
     - high
     - An event is accepted at ``in_first`` only if every feeder has drained
       and every tile has a free buffer. Otherwise the whole event is refused
       and ``out_drop`` is raised.
     - bench runs ``close_events`` (on each of the eight tiles) and
       ``framing``
   * - C4
     - A tile holds broadcast B1 whole, not yet taken, and jet T waits behind
       a full jet. Word 0 of B2 arrives 7 to 13 cycles before T's buffer is
       returned, and its other words after T's load has started. The first
       word cleared the complete flag, so T's load kept the older active
       copy (B0), and the first load after a reset kept the reset defaults.
       At the macro, committing one value twice before an event, or a commit
       after a core reset, judged one to three jets with the older value.
     - high
     - A latest copy takes the whole pending copy in the cycle after each
       marked last word, and a load takes the latest copy, or the pending
       copy in that cycle. A broadcast under way no longer holds back a
       whole one.
     - tile unit bench cases ``tile_late_broadcast`` (B2 started at each of
       131 cycles round T's load) and ``tile_reset_broadcast``, bench run
       ``recommit`` (a value committed twice before an event, and commits
       after core resets); run record Release 1.5
   * - L1
     - Full load was taken from back-to-back events, one every 274 cycles,
       and partial load from one every 630. At one event every 630 cycles
       partial load measured 52.0% of full load, and tiles with an empty jet
       drew 1.70 mW each, because a tile kept its core clocked until the
       collector took its result.
     - high
     - All three loads are paced at 630 cycles over equal windows, and the
       power check fails on unequal windows or a wrong load. A tile stops its
       core clock while its result waits, and the registered acknowledge opens
       the gate for the edge that clears ``res_valid`` (the one RTL change
       after the freeze).
     - runs 27 and 28 (partial 27.6%, idle 10.7% of full load), ``make
       checks``
   * - L2
     - The strip at 50% of its region made the die 99,300 um2, above the goal
       of 98,000 um2. The route at 62% that set it there (run 16) failed for
       a constraint fault, not for the strip.
     - high
     - The strip is sized at 62% (14.04 um) and routes with no overflow and
       no router violations: die 97,653 um2.
     - runs 30, 31 and 34, top sign-off goals
   * - L3
     - The tile's aspect came from a planned 20 um strip, so the die was
       2.58:1 with a shorter strip.
     - medium
     - ``flow/outline.py`` derives the aspect from the 62% strip and keeps
       the die within 2% of 2.5:1. Tile 115.776 x 86.400 um, die 2.48:1.
     - run 29, ``make check-floorplan``
   * - L4
     - No vector placed exact or near ties of (de, dm) in slots 7 to 10, so
       three mutants of the nearest-neighbour comparisons survived.
     - medium
     - Model-generated jets of 11 to 16 constituents with such ties on both
       sides of the index order, in the new bench run ``ties``. It kills the
       mutant of slot 7's held-order flag. The other two (slot 10's tree key
       bit, slot 9's offered flag) were traced and changed no result word in
       any run or in 60,000 tie-heavy jets of a register-level emulation.
     - bench run ``ties``, tile sign-off mutants (control 80%)
   * - L5
     - The synthesized tile stalled at its first jet in Verilator with the
       kit's cell models, while the project's simulator ran it.
     - medium
     - No race in the design. Verilator evaluates a flip-flop that drives a
       clock gate's enable ahead of the other flip-flops of the same edge
       (tools notes, Gate-level runs in Verilator). With nonblocking
       flip-flop models every bench run passes on both tile netlists there.
       Recorded as a fault of that simulator.
     - ``tests/cases/gate_race_tb.sv`` (15 mismatches in Verilator, none in
       the project's simulator)
   * - L6
     - With ``scan_en`` held by case analysis, the layout timer read one tile
       path 118 ps slower than OpenSTA, so the flow's repair and sign-off
       timed different delays.
     - low
     - The timer's model of gate inputs that switch together, which OpenSTA
       lacks, caused it (tools notes, Timing against sign-off). The flow turns
       it off, and both timers agree within 1.6 ps at every register of the
       tile. The flow keeps ``scan_en`` free, which gives functional paths the
       same slack as case analysis and keeps the shift paths timed.
     - flat timing in ``make checks``, sign-off slack of both levels
   * - L7
     - The README set the IR-drop sum for VDD (0.95%) beside the tile's worst
       rail (0.197%) and the top's VDD (0.80%), so the parts did not add up
       to the sum.
     - low
     - The sum is formed per rail from the worst drop at any cell pin in each
       level's own analysis, and the README gives each rail's sum with its two
       parts, all from one run.
     - ``make checks`` (static IR drop)
   * - P1
     - Release 1.0 measured power at TT 0.7 V 25 C alone. At SS 0.63 V 100 C,
       the corner of every target, its layouts read partial load at 41.9% and
       idle load at 28.4% of full load, with 8.08 mW of leakage in 10.18 mW
       at idle.
     - high
     - The power check judges SS and prints TT beside it. Synthesis maps to
       RVT where the clock allows, and a recovery stage after routing moves
       cells with slack to higher threshold voltages. Leakage at SS fell to
       2.51 mW.
     - ``make checks`` (power at SS and TT, leakage by threshold voltage),
       run records Power at the specified corner
   * - P2
     - An idle tile clocked its three port gates and three port flags every
       cycle, and the input unit took the 78 field bits of every beat and its
       stream flags whether a beat was valid or not.
     - medium
     - The tile's port gates and flags run from one shared gate whose enable
       holds every port request and flag. The input unit's field registers
       load only with ``in_valid`` and its flags only while a beat is in
       flight. Every reader qualifies the fields with a valid that follows
       from ``in_valid``, so held values are never used.
     - bench (13 runs), sign-off's source checks, equivalence of both routed
       netlists
   * - P3
     - The tile's ungated clock tree holds about forty buffers in chains that
       delay eight free-running flip-flops and five gate inputs to the
       latency of the gated trees. They switch at idle.
     - low
     - None in this release. Idle load meets its target without it (14.0% at
       SS). Gating the feeders' registers above their existing gates
       deepened the top's tree by about 66 ps and missed timing by 197 ps.
       In release 1.4 the chain to the five free-running flip-flops was
       removed after the tree (six buffers a tile, 0.12 mW less at SS idle),
       but the port registers ``ack_in`` and ``reset_port_n`` then sat 74 ps
       ahead of the mean against sign-off's port-skew limit of 35.6 ps, so
       the change was not kept (run 87).
     - ``make checks`` (power by unit and kind)
   * - V1
     - The result word's merge_interval field was checked only against its
       upper bound of 32 cycles, and the bench's merge-interval figure was the
       largest value of that field, so the design measured its own target. A
       tile whose counter read 1 on every jet (tile mutant 102) passed every
       check, and a counter that reads low would hide a merge loop slower
       than 32 cycles.
     - medium
     - The specification gives the merge schedule and the field's value for
       each number of loaded slots (0, 1 or 26 cycles). The bench derives
       that value for every jet from the schedule, requires the field to
       equal it, and reports its own figure. The tile's unit bench measures
       every interval at the controller's pair selection.
     - bench (every run at both levels), ``make unit`` (tile bench), tile
       mutant 102 caught
   * - V2
     - No check fixed the cycle of any result word, because the interface
       notes bounded latency only. A feeder that handed an empty jet over one
       cycle late (top mutant 104) moved that jet's word by one cycle and
       passed every check.
     - low
     - An empty jet needs no load or merge, so the interface notes give its
       latency: with no earlier word still to leave, 24 cycles from its beat
       to its word. The bench checks it on every such jet, and
       ``close_events`` sends events of eight empty jets.
     - bench (every run at both levels), top mutant 104 caught
   * - K1
     - The layout's timer read the launch clock of the top's feeder path at
       442.9 ps and sign-off at 459.6 ps, over twelve stages, so the top's
       recovery kept a guard of 30 ps and still left +6.7 ps at sign-off
       against +12.4 ps in the flow.
     - medium
     - The timers agree within 0.2 ps on the same parasitics; the router's
       extractor reads 27 to 47% less coupling on the top's clock nets than
       sign-off's. The flow now extracts each routed level with sign-off's
       extractor and the kit's cut resistances, and the recovery and the final
       reports read that SPEF ahead of the constraints. The recovery margins
       follow from the slack each level keeps (specification, Power).
     - run 61 (SPEF equal to sign-off's), runs 65, 67 and 71 (flow and
       sign-off slack equal within 0.2 ps on register paths; port paths up
       to 1.6 ps apart, by the budgets' reference register, run 78)
   * - K2
     - The top's tree balanced all 4,486 registers to the tiles' flip-flops,
       about 430 ps at SS, although the registers alone need 249 ps, and the
       feeders' control registers launched into the tiles' write ports with
       6.7 ps to spare while the tiles' paths into the feeders had 55 ps.
     - medium
     - Registers are grouped by their paths to the tiles: those that capture
       from the tiles stay on the tiles' time, those that launch into them
       lead by 24 ps, and the rest by 30 ps, built by a lead that the builder
       balances and that comes out after the tree (floorplan notes, Clock
       trees).
     - runs 66 to 69, run 71 (top setup +15.7 ps at sign-off, mean
       insertion 395 ps against 429 ps), run 75 (+16.9 ps at sign-off on the
       release's layouts); the flat cost of the lead is row K4
   * - K3
     - The tile's stage gates are ICGx1 and needed two levels of buffers below
       most of them; the tile's registers sat at 252 ps at SS in up to nine
       stages, which the top's registers then had to match.
     - low
     - Each clock gate that drives registers alone is sized to their number
       before the tree (ICGx2 to ICGx5). The tile's insertion fell to 239 ps
       with one stage less and 124 clock buffers fewer.
     - run 62 (tree trials), runs 69 and 71
   * - K4
     - Flat, the port budgets count from the whole macro's mean clock
       arrival, which the tiles' registers hold, while the top's sign-off
       counts from its own registers, which lead the tiles. The input port
       path into the input unit's pin gate met its budget at the top and read
       -2.19 ps flat.
     - medium
     - Each block's view carries its registers' mean arrival from its clock
       port by port slew, and the flow holds the stream inputs' setup to the
       later of the top's and the whole macro's mean, set again on each
       stage's parasitics. The views, final report and sign-off keep the
       budgets of the specification (floorplan notes, Clock trees).
     - run 71 (the miss), run 74 (flow's macro mean 410.2 ps, flat 410.0 ps;
       flat timing passes at +11.04 ps with a tile path worst), run 75 (the
       same on a clean checkout)
