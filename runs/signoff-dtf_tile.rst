Sign-off of the tile
====================

Runs 21, 24 and 25 are whole sign-off runs of ``signoff/dtf_tile.toml`` on
the routed tile of the RTL frozen at b715ae5, on 8 cores. Runs 21 and 24 used
the bench of commits 54bca57 and cd353ea, run 25 that of commit 49f0b1d, with
the tile's GDS streamed again without time stamps. Run 21 failed two checks:

::

  FAIL  mutants      1 of 2 items passed, 967 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for dtf_tile: run once with --record, and commit it
  SIGNOFF FAIL dtf_tile (not signed off): 27 passed; failed: mutants, record

The surviving mutants were answered with better tests (a feeder still
writing when the next event starts, and a subjet pT minimum on an odd value),
and the tile is now tested where it stands by four runs of the bench instead
of one. Run 24 was made with ``--record`` and wrote runs/signoff.csv:

::

  PASS  mutants      2 of 2 items passed, 778 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row dtf_tile:record: remove the row
  SIGNOFF FAIL dtf_tile (not signed off): 28 passed; failed: record

Its only failure was the pending row that the recorded figures made stale,
which was then removed. Run 25 then passed every check:

::

  PASS  mutants      2 of 2 items passed, 824 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================  ==========  ==========  ==========
figure                        run 21      run 24      run 25
============================  ==========  ==========  ==========
checks passed                 27          28          29
mutants caught, all           25 of 30    27 of 30    27 of 30
setup slack at SS (ps)        +21.5       +21.5       +21.5
hold slack (ps)               +9.0        +9.0        +9.0
synthesized cells             38,065      38,065      38,065
power on the workload (mW)    5.79        5.79        5.79
IR drop, worst rail (%)       --          0.197       0.197
DRC, LVS                      pass        pass        pass
============================  ==========  ==========  ==========

The IR-drop limit of the tile is 1.0% of the supply.

Power and timing through the SRAM rest on its typical-only model and are
estimates. Equivalence, crossings, coverage (lines and branches at least 90%)
and gate simulation from random and all-ones starts passed in both runs.

Runs 32, 34 and 35: the closed tile
-----------------------------------

Run 32 was made in the working tree on the tile with its core clock stopped
while a result waits (run 28) and its new outline (run 29). It failed only the
record, because the power figure of the workload run moved by more than 2%.
Run 34 is ``make signoff`` with ``--record`` on a clean checkout of c3325b8,
and run 35 the release run on the same layout:

::

  PASS  mutants      2 of 2 items passed, 771 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dtf_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

============================  ==========  ==========  ==========
figure                        run 32      run 34      run 35
============================  ==========  ==========  ==========
checks passed                 28          27          28
setup slack at SS (ps)        +24.1       +22.0       +22.0
hold slack (ps)               +9.5        +8.9        +8.9
synthesized cells             38,007      38,007      38,007
die area (um2)                10,003      10,003      10,003
mutants caught, all           27 of 30    27 of 30    27 of 30
mutants caught, control       16 of 20    16 of 20    16 of 20
lines, branches covered       99.7, 98.5  99.7, 98.5  99.7, 98.5
power on the workload (mW)    5.94        5.97        5.97
IR drop, VDD and VSS (%)      0.20, 0.20  0.16, 0.23  0.16, 0.23
DRC, LVS                      pass        pass        pass
============================  ==========  ==========  ==========

``lock`` has nothing to compare in a clone that has no locked limits beside
it. It passed in run 32, in the working tree.

Runs 42, 44, 46 and 47: release 1.1
-----------------------------------

Runs 42, 44 and 46 are ``make signoff`` with ``--record`` on clean checkouts
of d28d07a, 4199207 and 20fcb86, and run 47 the release run on the layout of
run 46. The tile of runs 44 and 46 is the same layout. Run 42's tree still had
RVT clock buffers from the leakage recovery (run record Release 1.1). Run 46:

::

  PASS  mutants      2 of 2 items passed, 939 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dtf_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run 47, the release run, compared the figures with the record and passed in
10 min 49 s::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dtf_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

============================  ==========  ==========  ==========
figure                        run 42      run 46      run 47
============================  ==========  ==========  ==========
setup slack at SS (ps)        +12.1       +12.1       +12.1
hold slack (ps)               +7.4        +11.4       +11.4
clock skew (ps)               40.6        18.2        18.2
synthesized cells             41,501      41,501      41,501
die area (um2)                10,003      10,003      10,003
mutants caught, all           27 of 30    27 of 30    27 of 30
mutants caught, control       16 of 20    16 of 20    16 of 20
lines, branches covered       99.7, 98.5  99.7, 98.5  99.7, 98.5
power on the workload (mW)    5.76        5.78        5.78
IR drop (%)                   0.15        0.16        0.16
DRC, LVS                      pass        pass        pass
============================  ==========  ==========  ==========

Release 1.2
-----------

Run 55 is ``make signoff`` on a fresh clone of 7836c18 beside the locked
limits, so ``lock`` ran and passed. The layout is that of run 46, and only the
bench changed. Run 56, the release run, passed in 27 min 39 s beside a CI
run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1230 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================  ==========  ==========  ==========
figure                        run 46      run 55      run 56
============================  ==========  ==========  ==========
setup slack at SS (ps)        +12.1       +12.1       +12.1
hold slack (ps)               +11.4       +11.4       +11.4
synthesized cells             41,501      41,501      41,501
mutants caught, all           27 of 30    27 of 30    27 of 30
mutants caught, control       16 of 20    17 of 20    17 of 20
lines, branches covered       99.7, 98.5  99.7, 98.5  99.7, 98.5
merge interval (cycles)       26          26          26
power on the workload (mW)    5.78        5.78        5.78
DRC, LVS                      pass        pass        pass
============================  ==========  ==========  ==========

The merge interval of runs 55 and 56 is the bench's own figure from the merge
schedule, that of run 46 the largest value of the design's field.

Clock structure
---------------

Run 71 is ``make signoff SIGNOFF_FLAGS=--record`` on the working tree at
ef8387e, with the clock gates sized to their registers and the recovery timed
on sign-off's extraction (run record Clock structure and timer correlation).
It passed in 25 min::

  PASS  slack        36 of 36 items passed, 233 s
  PASS  clocks       10 of 10 items passed, 877 s
  PASS  mutants      2 of 2 items passed, 1315 s
  PASS  power        3 of 3 items passed, 1420 s
  SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ==========  ==========
figure                        run 55      run 71
============================  ==========  ==========
setup slack at SS (ps)        +12.1       +11.0
hold slack (ps)               +11.4       +7.6
clock latency at SS (ps)      252.0       239.3
clock skew at SS (ps)         18.2        15.9
cell area (um2)               6,977.7     6,946.0
power on the workload (mW)    5.78        5.62
clock power (mW)              1.73        1.59
mutants caught, all           27 of 30    27 of 30
mutants caught, control       17 of 20    17 of 20
DRC, LVS                      pass        pass
============================  ==========  ==========

The setup slack at SS is that of the worst path, in a processing element's
multiplier, which the flow read at +11.0 ps too. The record that the run wrote
was not committed, since the top is to change before the release.

Release 1.3
-----------

Run 75 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
08a7cfb, which rebuilt the tile to the layout of run 71. Its tile sign-off
passed in 10 min::

  PASS  mutants      2 of 2 items passed, 619 s
  SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 76 is ``signoff run signoff/dtf_tile.toml --release`` on the same layout,
at f5f3308, which holds the figures that run 75 recorded. It passed every
check in 12 min 26 s, the record included::

  PASS  clocks       10 of 10 items passed, 388 s
  PASS  mutants      2 of 2 items passed, 746 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================  ==========  ==========  ==========
figure                        run 56      run 75      run 76
============================  ==========  ==========  ==========
setup slack at SS (ps)        +12.1       +11.0       +11.0
hold slack at FF (ps)         +11.4       +7.6        +7.6
clock latency at SS (ps)      252.0       239.3       239.3
port registers from the mean  --          6.4         6.4
cell area (um2)               6,977.7     6,946.0     6,946.0
power on the workload (mW)    5.78        5.62        5.62
clock power (mW)              1.73        1.59        1.59
mutants caught, all           27 of 30    27 of 30    27 of 30
mutants caught, control       17 of 20    17 of 20    17 of 20
DRC, LVS                      pass        pass        pass
============================  ==========  ==========  ==========

Release 1.4
-----------

Run 89 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
5eb4a3b, with 36 clusters of spare cells in the tile. Run 90 is
``signoff run signoff/dtf_tile.toml --release`` on the same layout at
200277c, which holds the figures that run 89 recorded. Both passed every
check, run 90 in 24 minutes::

  PASS  drc          3 of 3 items passed, 1176 s
  PASS  mutants      2 of 2 items passed, 1328 s
  PASS  ir           2 of 2 items passed, 1417 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================  ==========  ==========  ==========
figure                        run 75      run 89      run 90
============================  ==========  ==========  ==========
setup slack at SS (ps)        +11.0       +14.8       +14.8
hold slack at FF (ps)         +7.6        +9.0        +9.0
clock latency at SS (ps)      239.3       234.5       234.5
port registers from the mean  6.4         6.3         6.3
cell area (um2)               6,946.0     6,922.5     6,922.5
power on the workload (mW)    5.62        5.40        5.40
clock power (mW)              1.59        1.37        1.37
mutants caught, all           27 of 30    27 of 30    27 of 30
mutants caught, control       17 of 20    17 of 20    17 of 20
DRC, LVS                      pass        pass        pass
============================  ==========  ==========  ==========

Release 1.5
-----------

Run 100 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
8950bde, with the tile's latest configuration copy. Run 101 is
``signoff run signoff/dtf_tile.toml --release`` on the same layout at
63d6119, which holds the figures that run 100 recorded. Both passed every
check, run 101 in 11 minutes::

  PASS  drc          3 of 3 items passed, 593 s
  PASS  ir           2 of 2 items passed, 658 s
  PASS  mutants      2 of 2 items passed, 680 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================  ==========  ==========  ==========
figure                        run 89      run 100     run 101
============================  ==========  ==========  ==========
setup slack at SS (ps)        +14.8       +15.0       +15.0
hold slack at FF (ps)         +9.0        +11.7       +11.7
clock latency at SS (ps)      234.5       240.0       240.0
port registers from the mean  6.3         5.9         5.9
cell area (um2)               6,922.5     6,999.7     6,999.7
power on the workload (mW)    5.40        5.34        5.34
clock power (mW)              1.37        1.30        1.30
mutants caught, all           27 of 30    27 of 30    27 of 30
mutants caught, control       17 of 20    17 of 20    17 of 20
DRC, LVS                      pass        pass        pass
============================  ==========  ==========  ==========
