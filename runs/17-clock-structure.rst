Clock structure and timer correlation
=====================================

Release 1.2 signed both levels off with the top at +6.7 ps of setup slack at
SS. This record covers the work towards release 1.3: the cause of the layout
timer's disagreement with sign-off, the clock structure of the tile and of the
top, the recovery margins, and a trial of the equivalence checker on the
surviving mutants. The RTL, the constraints and the bench are those of release
1.2. Runs 60 to 63 are studies on the layouts of release 1.2
(built by run 55 in a fresh clone of 7836c18); runs 64 to 69 rebuilt the levels in the working
tree; run 71 is ``make signoff SIGNOFF_FLAGS=--record`` on the result of
run 69, run 72 a trial after it, and run 73 the power and drop checks. Run 74
rebuilt both levels at ebc85f5 with the stream inputs held to the whole
macro's mean clock arrival. Run 75 is the clean-checkout ``make signoff`` of
release 1.3, and runs 76 and 77 its release runs. Run 78 is a study on
run 75's top after the release.

Run 60: timers and extraction
-----------------------------

The same routed netlist was timed by the layout tool with the flow's settings
on sign-off's SPEF, and compared with sign-off's reports. Clock arrival at
every register agreed within 0.18 ps at SS and FF at both levels, and the
slack of every traced register-to-register and clock-gate path within
0.24 ps; the feeder path into ``u_tile_4/wr_data[20]`` read +6.66 ps against
sign-off's +6.68 ps. The timers are not the cause.

The extractions are. On the top's clock nets the two extractions agree in
resistance within 3% and in grounded capacitance within 0.8 fF, and the
router's extractor reads 27 to 47% less coupling capacitance. The launch clock
of the feeder path, on the flow's SPEF and on sign-off's:

======  ========  ========  ==========  ==========
corner  flow      sign-off  wire delay  cell delay
======  ========  ========  ==========  ==========
SS      443.9 ps  459.7 ps  +10.2 ps    +5.6 ps
FF      261.3 ps  272.6 ps  +9.3 ps     +2.0 ps
======  ========  ========  ==========  ==========

The largest clock-arrival gap at any register is 18.6 ps at SS at the top and
2.4 ps in the tile. The kit's cut resistances were already in the flow's
extraction (the SPEF stayed identical with them set again), and no coupling or
context setting of the router's extractor closed the gap
(``tools/README.rst``, Extraction against sign-off). Port paths differed for a
second reason: the final stage read the constraints before the parasitics, so
each port budget took its reference register from estimated arrivals
(``res_data[0]`` of the tile read +27.1 ps against +59.9 ps at sign-off).

Run 61: extraction as sign-off's
--------------------------------

``flow/extract.tcl`` extracts a routed DEF with OpenROAD's extractor, the
kit's rules and the kit's cut resistances. On the final DEF of release 1.2's
top it wrote, in 45 s, a SPEF equal to sign-off's apart from the date line.
The flow now extracts the routed DEF before the recovery and the final DEF
after fill, and the recovery stage and the final reports read that SPEF
ahead of the constraints.

Run 62: tile tree trials
------------------------

Trials of the tile's tree on the placed tile, at the tree stage (estimated
wires, SS):

============================================  ========  ======  ======  =======
tree                                          mean ps   skew    depth   buffers
============================================  ========  ======  ======  =======
release 1.2 (ICGx1 gates)                     266.4     20.0    8-9     555
gates sized by their registers                252.9     19.6    7-8     431
sized, gates drive their registers directly   481.4     206.2   4-17    215
sized, no buffers below gates of 24 or fewer  245.5     25.7    6-8     371
sized, the builder may copy gates             252.9     19.6    7-8     431
============================================  ========  ======  ======  =======

Gates that drive their registers directly left slews of 1,034 ps at a
register and were dropped; leaving gates of up to 24 registers unbuffered
gave 99 ps of slew at SS, against 45 ps, and was dropped. The builder made no
copy of any gate. Sizing the gates was kept.

Run 63: top tree trials
-----------------------

On the placed top, at the tree stage:

- With the tiles' clock pins taken off the clock, the builder clocks the top's
  registers at 248.9 ps at SS (spread 23.6 ps) in six to eight stages with 258
  buffers. A balance with the tiles brings them to about 435 ps.
- The tiles on a tree of their own from the clock port reached their pins at
  263 ps, later than through the shared tree (about 190 ps).
- Latencies set on the groups' registers and built by the builder as skew
  came out within 10 ps of the asked offsets, but took the whole tree 70 to
  150 ps later, with 613 to 617 buffers against 289.

Runs 64 and 65: offsets after the tree
--------------------------------------

Run 64 sized the gates at both levels and, at the top, delayed the tiles'
clock pins (+24 ps asked), the registers that launch into the tiles (+6) and
those that capture from them (+27) by buffers after the tree. On sign-off's
extraction the top came to +16.1 ps of setup and +10.8 ps of hold at the
flow's final stage, and run 65 (sign-off's slack, clocks and electrical
checks) read +16.2 ps and +10.7 ps, all passing; the tile read +11.0 ps and
+7.7 ps at the flow's final stage and +11.0 ps and +7.6 ps at sign-off. The flow and sign-off
agree within 0.1 ps. But delaying the tiles' pins took the top's registers
17 ps later on the mean (445.8 ps), the opposite of the aim, and the routed
repair padded the paths from the tiles to the collector with about 1,000 hold
buffers more than release 1.2.

Runs 66 and 67: a lead instead of a delay
-----------------------------------------

The registers that do not capture from the tiles now lead the tiles' flip-flops:
two BUFx2 cells stand ahead of each of their gates and ungated registers while
the builder builds the tree, and come out once it stands. Run 66 gave one lead
to all ungated registers together, which hang on one net before the tree; they
were not balanced and ``u_input.out_drop``'s path to its port read -12.3 ps.
Run 67 gives each ungated register a lead of its own. The lead came to
31.7 ps, the top's registers to 395.2 ps on the mean, and the flow's final
stage read +16.7 ps of setup and +10.8 ps of hold. Sign-off's slack, clocks
and electrical checks passed, at +18.3 ps and +10.8 ps, with the port
registers within 19.4 ps of the mean (limit 35.6 ps)::

  PASS  clocks       16 of 16 items passed, 924 s
  figures: period_ns=0.7127 setup_slack_ns=0.018306 hold_slack_ns=0.010803

Runs 68 and 69: recovery margins
--------------------------------

With the flow and sign-off on one extraction, the recovery margins follow from
the slack each level keeps (specification, Power). Run 68 took the top's margin
from 30 to 17 ps: the swaps left +17.0 ps, but the routed repair that follows
them, judging on the router's own extraction, read -5.7 ps, repaired, and left
+12.5 ps on the input unit's path into ``g_feeder[7]``'s control gate. The
repair now runs only where sign-off's extraction shows a miss after the swaps:
setup below 0, hold below 8 ps, or a slew or load limit passed. In run 69 the
top needed none (+17.0 ps, +10.8 ps, no limit passed) and ended at +17.0 ps and
+10.8 ps, with the standard cells' leakage at SS down to 0.276 mW from
0.775 mW before the swaps (release 1.2: 0.412 mW). The tile's hold after the
swaps is 6.9 ps, so its repair runs, takes 4.0 ps of setup back and leaves
+11.0 ps and +7.7 ps, as before.

Run 70: equivalence checker on the surviving mutants
----------------------------------------------------

``tools/mutant_equivalence.sh`` ran each proved survivor (tile 5, 21, 27, 99
and 110, top 6), tile 105, and their bad twins. No mutant was proved equal:
tile 5, 21, 27, 99 and 110 ended without an answer after about 1,110 s each
(exit 2, no relation between the registers found), and top 6 can't be judged
at the top, where the mutated tile is a black box of another type (exit 2 in
1 s). Tile 105 differs at ``res_data[50]`` (exit 1, 454 s), but the trace
gives ``jet_count`` values of 12 to 31, beyond the interface's 0 to 11, and
with the count held at 11 a replay of the same trace differs nowhere. The bad
twins of tile 21, 27, 99 and 105 came out different, so the set-up fails on a
bad input; tile 5's twin came out equal at the tile, since it changes an
output of its proof's harness only. The SymbiYosys proofs stand, and the
comparison of the two sets of assumptions is in ``tools/README.rst``.

Run 71
------

``make signoff SIGNOFF_FLAGS=--record`` on the layouts of run 69 (commit
ef8387e with the documents of the working tree), 102 min. Both levels passed
every check of sign-off, ``lock`` included::

  SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rainy_dtf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ======================  ======================
figure                         release 1.2 (run 55)    run 71
=============================  ======================  ======================
tile setup at SS, hold (ps)    +12.1, +11.4            +11.0, +7.6
top setup at SS, hold (ps)     +6.7, +8.6              +15.7, +10.8
top's worst setup path         feeder 4 to tile 4      ``in_valid`` to the
                                                       input's pin gate
top clock latency, skew (ps)   428.7, 17.2             395.1, 74.5
top port registers from mean   5.6 ps                  16.7 ps (limit 35.6)
tile clock latency, skew (ps)  252.0, 18.2             239.3, 15.9
tile power on the workload     5.78 mW                 5.62 mW
tile clock power               1.73 mW                 1.59 mW
top power on the workload      48.7 mW                 47.6 mW
top's own clock power          1.15 mW                 1.35 mW
tile cell area (um2)           6,977.7                 6,946.0
=============================  ======================  ======================

Power here is sign-off's, at its typical corner on the bench's workload. The
clock power of the macro, eight tiles and the top's own, falls from 15.01 to
14.03 mW: the tiles' gate sizing saves 0.15 mW a tile, and the top's lead and
offsets cost 0.20 mW. The mutant figures and survivors equal run 55's. The project's checks then
passed the scan shift of both levels, the four-state reset and the gating and
threshold count (99.8% of flip-flops gated, 1.4% of cells SLVT), and failed
flat timing::

  FAIL  setup at SS: WNS -2.19 ps, TNS -2.19 ps with 8 tiles
  pass  hold at SS: WNS +33.35 ps, TNS 0.00 ps with 8 tiles
  pass  hold at FF: WNS +7.58 ps, TNS 0.00 ps with 8 tiles

The failing path is the top's worst at sign-off, ``in_valid`` into the input
unit's pin gate, a port path. Flat, the mean clock arrival that the port
budgets count from takes in the tiles' 59,840 registers, which lie on the
tiles' time, and it reads 440.4 ps where the top's own registers give
395.1 ps: the lead moves the top's port registers away from the macro's mean
by about as much as it moves them from the tiles. The port-skew check of the
top, which counts the top's registers alone, does not see it. The power and
drop checks did not run after the failure; run 73 ran them. The record that
the run wrote was not committed, since the top is to change.

Run 72: input registers on the tiles' time
------------------------------------------

The registers that take the data inputs and drive no output were left out of
the lead, so that they stay with the macro's mean. The builder then put the
tiles' pins at 256.6 ps and the top's registers at 452.3 ps on the mean
(spread 115.5 ps), and the flow's final stage read +7.9 ps of setup. The
change was taken back.

Run 73: power and drop
----------------------

``make check-power check-ir CHECK_STAGE=final`` on the layouts of run 69,
rebuilt at b919930 to the same figures, in 5 min 32 s::

  PASS power at SS: full load 27.16 mW in standard cells, partial 30.3% and idle 14.0% of it (TT 31.79 mW, 24.9% and 7.3%, not judged)
  PASS static IR drop: worst rail 0.63% of the supply for tile and top together (at most 2.5%)

==========================================  ============  ============
figure at SS                                release 1.2   run 73
==========================================  ============  ============
full load, standard cells (mW)              28.49         27.16
partial, idle (share of full)               30.4%, 14.0%  30.3%, 14.0%
clock tree and gates, full (mW)             11.35         10.50
clock tree and gates, partial (mW)          3.38          3.38
clock tree and gates, idle (mW)             1.28          1.51
leakage at idle (mW)                        2.51          2.10
==========================================  ============  ============

Idle clock power rose, in the top's input unit and collector, whose gates run
at idle and are now larger; every other row of clock power fell.

Run 74: stream inputs against the whole macro
---------------------------------------------

Run 71's flat miss was traced with the flat macro's clock arrivals (``make
flat-clock-arrival``, added at 38d123d). The reference that flat timing takes
is the register nearest the whole macro's mean, midway between early and late;
run 71's path report gave the late arrival of that register, 440.4 ps, and
the macro's mean lies near 410 ps, about 15 ps after the top's own. A first
try added the tiles' registers at their mean from the tile's view, which is
timed from an ideal edge at the clock port, while in the macro the top's tree
drives the port with a slew of 31 to 47 ps. The tile's tree reads 220.2 ps
from an ideal edge and 229.2 ps at 38 ps, so that try put the macro's mean
about 8 ps early. The budget was also first taken when the constraints were read, ahead
of the stage's parasitics, which left the grt and route stages with a figure
from unloaded wires.

The flow now writes the tile's mean by port slew beside each view and sets
the stream inputs' budget again once each stage's parasitics stand (ebc85f5).
``make top`` rebuilt every stage of both levels in 8 min 21 s. The figures by
stage, the macro's mean against the top's own at SS:

========  =============  ==========  ============
stage     macro (ps)     top (ps)    setup budget
========  =============  ==========  ============
cts       415.6          394.9       310.7 ps
grt       443.3          443.6       290.0 ps
route     400.8          385.7       305.1 ps
recover   410.2          395.6       304.5 ps
========  =============  ==========  ============

On global routes the top's own registers read as late as the macro's, since
the router's estimate loads the top's long clock wires more than the tiles'
short ones. Flat, on the final layouts (``make flat-clock-arrival
CHECK_STAGE=final``)::

  CLOCK SS u_tile_4 registers 7480 mean 409.40 entry u_tile_4/clkbuf_0_clk/A at 184.86 slew 47.04
  CLOCK SS top registers 4486 mean 395.57
  CLOCK SS macro registers 64326 mean 409.97

so the flow's figure at recovery stands 0.2 ps from the flat one. The final
report, on the specification's budgets, read +17.0 ps of setup at SS, +33.0 ps
of hold at SS and +10.3 ps at FF; the tile read +11.0, +33.4 and +7.7 ps, as
in run 69. ``make check-flat-timing CHECK_STAGE=final``::

  pass  setup at SS: WNS +11.04 ps, TNS 0.00 ps with 8 tiles
  pass  hold at SS: WNS +33.04 ps, TNS 0.00 ps with 8 tiles
  pass  hold at FF: WNS +7.58 ps, TNS 0.00 ps with 8 tiles

The worst flat path is now the tile's own, ``delta_phi`` into
``phi_square`` in ``u_tile_0``, as in the tile alone. In the top's port
timing table the view's input setup margin of ``in_valid`` at SS rose from
-17.9 to +7.8 ps, at the view's worst transition entry.

Run 75: clean checkout of release 1.3
-------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of 08a7cfb
beside the locked limits, with ``build/`` an empty link, in 57 min on 15
cores. Synthesis and the flow rebuilt both levels to the layouts of run 74:
the same clock figures at every stage, the same final report and the same
flat slacks. Both levels passed every check of sign-off, ``lock``
included::

  SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rainy_dtf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and every check of the project's own::

  PASS scan shift dtf_tile: 2 chains at 100 MHz, 7480 of 7480 bits arrived, 7479 of 7479 scan flip-flops shifted
  PASS scan shift rainy_dtf: 20 chains at 100 MHz, 29920 of 29920 bits arrived, 4977 of 4977 scan flip-flops shifted
  PASS four-state: control outputs of the top and the tiles known after reset in the RTL and in build/dtf_tile/synth.v and build/rainy_dtf/synth.v
  PASS gating and thresholds: 99.8% of flip-flops gated (at least 90%), 1.4% of cells SLVT (at most 35%) over the macro, from build/dtf_tile/final.v and build/rainy_dtf/final.v
  PASS flat timing: setup SS +11.04 ps, hold SS +33.04 ps, hold FF +7.58 ps (propagated clocks, build/dtf_tile/final.v and build/rainy_dtf/final.v, build/dtf_tile/final.spef and build/rainy_dtf/final.spef)
  PASS power at SS: full load 27.15 mW in standard cells, partial 30.3% and idle 14.0% of it (TT 31.78 mW, 24.9% and 7.3%, not judged), SRAM power rests on its typical-only view and is an estimate
  PASS static IR drop: worst rail 0.63% of the supply for tile and top together (at most 2.5%), from build/signoff/dtf_tile/ir and build/signoff/rainy_dtf/ir

Sign-off's worst paths: in the tile ``delta_phi`` into ``phi_square`` at
+11.0 ps of setup at SS and ``sram_word`` into ``write_data`` at +7.6 ps of
hold at FF; at the top the input unit's stage registers into
``g_feeder[1]``'s entries at +16.9 ps of setup at SS and the feeder back into
the input unit's scan input at +10.2 ps of hold at FF. The top's port
registers lie within 11.8 ps of the mean arrival at SS (limit 35.6 ps), the
tile's within 6.4 ps. The recorded figures replace release 1.2's in
``runs/signoff.csv`` at f5f3308, on which the release runs of the same
layouts, runs 76 and 77, gave SIGNOFF PASS at both levels with every
recorded figure equal (run records Sign-off of the tile and Sign-off of
the top).

Release 1.3 against release 1.2
-------------------------------

Both on sign-off's extraction at SS unless a corner is named; release 1.2
from runs 55 and 60, release 1.3 from run 75 and, for the stage counts and
buffers, run 69 (the tile of run 75, and the top's tree up to its input
repair).

==============================================  ================  ================
figure                                          release 1.2       release 1.3
==============================================  ================  ================
tile registers, mean insertion (spread), ps     251.9 (18.2)      239.2 (15.9)
tile registers, stages                          8 to 9            7 to 8
tile clock buffers                              555               431
tiles' clock pins at the top, mean, ps          179.2             184.9
top registers on ``clk``, mean (spread), ps     428.6 (17.2)      395.6 (85.8)
top registers, stages                           11.0 to 12.2      10.7 to 12.8
top registers on ``ring_clk``, mean, ps         239.9             231.2
top port registers from the mean, ps            5.6               11.8
clock power, tiles and top, TT workload, mW     15.01             14.02
clock tree and gates, SS full/partial/idle, mW  11.35/3.38/1.28   10.48/3.37/1.50
standard cells, SS full load, mW                28.49             27.15
partial and idle, share of full load            30.4%, 14.0%      30.3%, 14.0%
leakage at idle, SS, mW                         2.51              2.10
tile setup at SS, hold at FF, ps                +12.1, +11.4      +11.0, +7.6
top setup at SS, hold at FF, ps                 +6.7, +8.6        +16.9, +10.2
flat setup at SS, hold at FF, ps                +11.3, +8.3       +11.0, +7.6
recovery margin, tile and top, ps               15, 30            15, 17
register clock arrival, flow and sign-off, ps   up to 18.6        within 0.2
==============================================  ================  ================

The release 1.2 leakage figure is release 1.1's, whose layouts release 1.2
kept. Clock power on the workload is sign-off's, 1.585 mW a tile and
1.336 mW for the top's own registers. Idle clock power rose in the top's input
unit and collector, whose gates run at idle and are larger; every other row
of clock power fell. The timers' disagreement is that of run 60 before and
after the flow took sign-off's extraction; port paths still read up to
1.6 ps apart, for the cause that run 78 gives.

Run 78: the port budgets' reference register
--------------------------------------------

A study on run 75's routed top, with sign-off's figures from run 77 on the
same layout. The layout's timer read the final DEF and its extracted SPEF
and the constraints as the flow's final report reads them, once with SS
alone, once with FF alone and once with both, as the final report and the
recovery do. It reported the worst setup and hold path of every data port and
was compared with sign-off's slack at the same ports.

The port budgets count from one register's clock pin: the helper that the
constraints call ranks the registers by their clock arrival midway between
early and late, and names the one nearest the mean at every corner loaded.
A setup budget of an input then counts from that register's late arrival and
a hold budget from its early one. Registers equally near the mean differ in
the spread between the two: at SS 47 of the top's registers lie within
0.05 ps of the mean midway arrival (395.6 ps), and their late arrivals lie
27.5 to 28.7 ps above it; at FF 14 registers lie within 0.05 ps, with late
arrivals 15.6 to 16.5 ps above the mean. The two timers' mean arrivals
differ by 0.06 ps, which is enough to name another register:

=======  ==================================  =====================  ===================
session  register named                      midway from the mean   late from the mean
=======  ==================================  =====================  ===================
SS       ``u_input.lane_q[5]``               0.0 ps                 +27.50 ps
SS + FF  ``g_feeder[3].u_feeder.entry[267]`` -0.51 ps SS, +0.53 FF  +27.80 ps SS
sign-off ``g_feeder[3].u_feeder.entry[190]`` -0.05 ps               +28.30 ps
=======  ==================================  =====================  ===================

The layout's timer minus sign-off, on the input ports' worst paths:

=======  ====================  ====================  ====================  ====================
session  setup at SS           hold at SS            setup at FF           hold at FF
=======  ====================  ====================  ====================  ====================
SS       +0.80 to +0.96 ps     +0.78 to +0.90 ps     --                    --
FF       --                    --                    +0.68 to +0.81 ps     +0.77 to +0.92 ps
SS + FF  +0.53 to +0.69 ps     -0.53 to -0.41 ps     -0.12 to +0.01 ps     +0.99 to +1.14 ps
=======  ====================  ====================  ====================  ====================

With sign-off's register named in a copy of the constraints, the SS session
read ``in_valid`` into the input unit's pin gate at +35.42 ps against
sign-off's +35.38 ps: the name of the register is the whole difference. It
is no setting of either timer; it follows from which of several equally
near registers each names. The recovery and the final report time both
corners in one session and so read the inputs' setup at SS up to 0.7 ps and
their hold at FF up to 1.1 ps better than sign-off does. At sign-off the
inputs keep +34.3 ps of setup at SS and +25.5 ps of hold at FF (run 77), so
neither binds, but a port path brought to the recovery margin could come out
up to 0.7 ps below it, where a register path comes out within 0.2 ps.

The outputs differ otherwise. Sign-off judges them in output items of its
own, which read ``out_data`` at +70.3 ps and ``out_valid`` at +122.8 ps of
setup at SS, where the constraints' paths in the layout's timer read
+20.7 ps and +73.1 ps (SS session): there the required time counts from the
named register's early arrival, 27.5 ps below the mean. The layout's figure
is the lower by 30 to 51 ps at SS and 17 to 30 ps at FF, so the flow errs on
the safe side at the outputs; the top's worst output path in the flow,
``out_data`` at +19.4 ps at SS in the two-corner session, stays above the
top's worst register path (+17.0 ps).

The hand-off constraints of each mode (``make views``) resolved the reference
in a session of SS alone and served every corner. The register so named lies
off the mean at the other corners, by its midway arrival:

=========  =========================================================  ======  ======  ======
level      register nearest the mean at SS                            SS      TT      FF
=========  =========================================================  ======  ======  ======
top        ``u_input.lane_q[5]``                                      0.0     +4.6    +7.1
tile       ``merge.eta_divider.remainder_carry[0]``                   0.0     +0.5    +1.1
=========  =========================================================  ======  ======  ======

At FF that register's early arrival is 7.4 ps later than that of the one
sign-off names there (``g_feeder[0].u_feeder.entry[17]``), so an
integrator's hold check of the stream inputs at FF would have read about
7.4 ps better than sign-off's. ``make views`` now
writes each mode's constraints once a corner, each in a session of its own
corner, as sign-off times them. On run 75's layouts the twelve sessions took
20 s, and each names a register within 0.02 ps of its own corner's mean at
both levels: at the top ``u_input.lane_q[5]`` at SS,
``g_feeder[3].u_feeder.entry[10]`` at TT and
``u_input.g_stage[0].g_jet.jet_q[0]`` at FF.

