Sign-off of the top
===================

Runs 22 and 26 are whole sign-off runs of ``signoff/rainy_dtf.toml`` on the
routed top of the frozen RTL (b715ae5), with its eight tiles taken as the
hardened block of run 25, on 8 cores. Run 22 failed seven checks:

::

  FAIL  structure    5 of 6 items passed, 48 s
          fail unread_input: 54 unread inputs not listed under [[allow]] what = "unread_input": in_data[101], ...
  FAIL  crossings    1 of 2 items passed, 144 s
          fail unlisted/func: 165 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to ...
  FAIL  lvs          1 of 3 items passed, 251 s
          fail gds/cells: 1 cells differ between the GDS and the database: dtf_tile is not drawn as in its library
  FAIL  sdc          17 of 21 items passed, 736 s
          fail driver/func: clk, in_data[0], in_data[100] and 103 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
  FAIL  drc          2 of 12 items passed, 1845 s
  SIGNOFF FAIL rainy_dtf (not signed off): 23 passed; failed: structure, crossings, drc, lvs, sdc, levels, record

Each had its own cause:

- The unread inputs are bits 63:37 of each lane word, which the specification
  ignores. They are now listed with that reason.
- The crossings are the two reset synchronizers, the copy's request and
  acknowledge synchronizers and the shadow registers that the copy captures.
  Each is now listed with its scheme.
- The ports' driver and load were in the constraints but not in the
  configuration. Every port is now given BUFx4_ASAP7_75t_L and 10 fF.
- LVS and DRC failed on a fault of the GDS merge, which lost most of each
  tile's instances (run record of the GDS merge).
- levels and record followed from the tile's open run and the missing row of
  runs/signoff.csv.

Run 26, with ``--record``, passed every check:

::

  PASS  lvs          7 of 7 items passed, 484 s
  PASS  mutants      2 of 2 items passed, 1826 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS rainy_dtf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  ==============  ===================
figure                        run 22          run 26
============================  ==============  ===================
checks passed                 23              29
setup slack at SS (ps)        +5.9            +5.9
hold slack (ps)               +10.3           +10.3
top's own cells               22,965          22,965
mutants caught, all           --              27 of 30
mutants caught, control       --              19 of 20
lines, branches covered       --              99.8%, 98.9%
power on the workload (mW)    49.6            49.6
IR drop, VDD and VSS (%)      --              0.80 and 0.54
DRC, LVS                      fail            pass
============================  ==============  ===================

The worst setup path runs from a feeder's read index through the 11-way
multiplexer in front of the tile's write port (``g_feeder[1].u_feeder.index[0]``
to ``u_tile_1/wr_data[8]``). Sign-off times the top through the tile's Liberty
views, not flat. The project's flat timing of the top with all eight tiles
(``make checks``) gave setup +11.1 ps at SS and hold +8.9 ps at FF. Timing and
power through the SRAM rest on its typical-only model and are estimates. The
IR-drop limit at the top is 1.5% of the supply, and tile and top together
reached 0.95% on VDD against 2.5%.

Runs 33, 34 and 36: the top at 62%
----------------------------------

Run 33 was made in the working tree on the top with its strip at 62% (runs 30
and 31). It failed only ``levels``, because the tile's run 32 had failed its
record. Hold was +4.4 ps at FF on ``in_data[35]`` into the input register. Run
34 is ``make signoff`` with ``--record`` on a clean checkout of c3325b8, whose
flow times gate inputs as sign-off does (design review item L6), and run 36
the release run on the same layout:

::

  PASS  drc          3 of 3 items passed, 1726 s
  PASS  mutants      2 of 2 items passed, 1753 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rainy_dtf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

============================  ==============  ==============  ==============
figure                        run 33          run 34          run 36
============================  ==============  ==============  ==============
checks passed                 28              28              29
setup slack at SS (ps)        +19.6           +16.8           +16.8
hold slack (ps)               +4.4            +8.3            +8.3
top's own cells               22,965          22,965          22,965
die area (um2)                97,653          97,653          97,653
mutants caught, all           27 of 30        27 of 30        27 of 30
mutants caught, control       19 of 20        19 of 20        19 of 20
lines, branches covered       99.8, 98.9      99.8, 98.9      99.8, 98.9
power on the workload (mW)    50.4            50.9            50.9
IR drop, VDD and VSS (%)      0.49, 0.52      0.49, 0.52      0.49, 0.52
DRC, LVS                      pass            pass            pass
============================  ==============  ==============  ==============

The worst setup path of run 34 runs from a tile's ``res_valid`` through the
collector's grant into its link register (``u_tile_3/res_valid`` to
``u_collector.g_link[1].data_q[4]``), the same path that flat timing finds
worst inside the tile as well.
The project's flat timing of the top with all eight tiles (``make checks``, run
34) gave setup +12.3 ps at SS and hold +8.1 ps at FF. Tile and top together
reached 0.65% on VDD and 0.75% on VSS against 2.5%.

Runs 42, 44, 46 and 48: release 1.1
-----------------------------------

Runs 42, 44 and 46 are ``make signoff`` with ``--record`` on clean checkouts
of d28d07a, 4199207 and 20fcb86, and run 48 the release run on the layout of
run 46. Run 44 missed setup at SS by 0.45 ps from a feeder into a tile's
write port and was stopped after its slack check. The top's leakage recovery
keeps 30 ps since 20fcb86 (run record Release 1.1). Run 44, then run 46:

::

  FAIL  slack        35 of 36 items passed, 290 s
          fail setup/func/SS: -0.000453 ns (at least 0), g_feeder[5].u_feeder.index[0]$_DFF_P_/QN to u_tile_5/wr_data[9]; 1 of 10635 endpoints miss, by 0.000453 ns in all
  SIGNOFF PASS rainy_dtf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Run 48, the release run, read the tile's release verdict and the record and
passed in 29 min 15 s::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rainy_dtf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

============================  ==============  ==============  ==============
figure                        run 42          run 46          run 48
============================  ==============  ==============  ==============
setup slack at SS (ps)        +2.7            +6.7            +6.7
hold slack (ps)               +7.2            +8.6            +8.6
clock skew (ps)               52.3            17.2            17.2
top's own cells               23,571          23,571          23,571
die area (um2)                97,653          97,653          97,653
mutants caught, all           27 of 30        27 of 30        27 of 30
mutants caught, control       19 of 20        19 of 20        19 of 20
lines, branches covered       99.8, 98.9      99.8, 98.9      99.8, 98.9
power on the workload (mW)    48.4            48.7            48.7
IR drop (%)                   0.50            0.50            0.50
DRC, LVS                      pass            pass            pass
============================  ==============  ==============  ==============

Release 1.2
-----------

Run 55 is ``make signoff`` on a fresh clone of 7836c18 beside the locked
limits, so ``lock`` ran and passed. The layouts are those of run 46, and only
the bench changed. Run 57, the release run, read the tile's release verdict
and the record and passed in 39 min 50 s beside a CI run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1287 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rainy_dtf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================  ==============  ==============  ==============
figure                        run 46          run 55          run 57
============================  ==============  ==============  ==============
setup slack at SS (ps)        +6.7            +6.7            +6.7
hold slack (ps)               +8.6            +8.6            +8.6
top's own cells               23,571          23,571          23,571
mutants caught, all           27 of 30        27 of 30        27 of 30
mutants caught, control       19 of 20        20 of 20        20 of 20
lines, branches covered       99.8, 98.9      99.8, 98.9      99.8, 98.9
power on the workload (mW)    48.7            48.7            48.7
DRC, LVS                      pass            pass            pass
============================  ==============  ==============  ==============

Top mutant 104 is caught in runs 55 and 57 by the bench run ``close_events``,
which checks the fixed latency of an empty jet's result.

Clock structure
---------------

Run 71 signed off the top of ef8387e, with its registers clocked in groups by
what they talk to, on the tile of the same run. It passed in 55 min::

  PASS  slack        36 of 36 items passed, 595 s
  PASS  clocks       16 of 16 items passed, 1292 s
  PASS  mutants      2 of 2 items passed, 2204 s
  PASS  drc          3 of 3 items passed, 3280 s
  SIGNOFF PASS rainy_dtf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  ==============  ==============
figure                        run 55          run 71
============================  ==============  ==============
setup slack at SS (ps)        +6.7            +15.7
worst setup path              feeder to tile  ``in_valid`` to pin gate
hold slack (ps)               +8.6            +10.8
clock latency at SS (ps)      428.7           395.1
clock skew at SS (ps)         17.2            74.5
port registers from the mean  5.6             16.7 (limit 35.6)
power on the workload (mW)    48.7            47.6
top's own clock power (mW)    1.15            1.35
mutants caught, all           27 of 30        27 of 30
mutants caught, control       20 of 20        20 of 20
DRC, LVS                      pass            pass
============================  ==============  ==============

The clock skew holds the groups' offsets on purpose. The project's flat timing
after the run failed by 2.19 ps on the same ``in_valid`` path, which the
release awaits.

Release 1.3
-----------

Run 75 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
08a7cfb, which rebuilt the top to the layout of run 74, with the stream
inputs held to the whole macro's mean clock arrival. Its top sign-off passed
in 25 min::

  PASS  slack        36 of 36 items passed, 191 s
  PASS  clocks       16 of 16 items passed, 422 s
  PASS  mutants      2 of 2 items passed, 1446 s
  PASS  drc          3 of 3 items passed, 1526 s
  SIGNOFF PASS rainy_dtf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 77 is ``signoff run signoff/rainy_dtf.toml --release`` on the same
layout, at f5f3308, which holds the figures that run 75 recorded. It passed
every check in 26 min, the record included::

  PASS  clocks       16 of 16 items passed, 587 s
  PASS  mutants      2 of 2 items passed, 1484 s
  PASS  drc          3 of 3 items passed, 1570 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rainy_dtf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================  ================  ================  ================
figure                        run 57            run 75            run 77
============================  ================  ================  ================
setup slack at SS (ps)        +6.7              +16.9             +16.9
worst setup path              feeder to tile    input to feeder   input to feeder
hold slack at FF (ps)         +8.6              +10.2             +10.2
clock latency at SS (ps)      428.7             395.6             395.6
clock skew at SS (ps)         17.2              85.7              85.7
port registers from mean      5.6               11.8 SS, 14.0 FF  11.8 SS, 14.0 FF
power on the workload (mW)    48.7              47.6              47.6
top's own clock power (mW)    1.15              1.34              1.34
mutants caught, all           27 of 30          27 of 30          27 of 30
mutants caught, control       20 of 20          20 of 20          20 of 20
DRC, LVS                      pass              pass              pass
============================  ================  ================  ================

The clock skew holds the groups' offsets on purpose. The worst setup path
of runs 75 and 77 runs from the input unit's stage registers into
``g_feeder[1]``'s entries. Flat timing after run 75 passed at +11.04 ps, on
a tile's own path (run record Clock structure and timer correlation).

Release 1.4
-----------

Run 89 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
5eb4a3b, with 36 clusters of spare cells in each level. Run 91 is
``signoff run signoff/rainy_dtf.toml --release`` on the same layout at
200277c, which holds the figures that run 89 recorded. Both passed every
check, run 91 in 44 minutes::

  PASS  ir           2 of 2 items passed, 1225 s
  PASS  mutants      2 of 2 items passed, 2270 s
  PASS  drc          3 of 3 items passed, 2615 s
  SIGNOFF PASS rainy_dtf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================  ==========  ==========
figure                        run 75      run 89
============================  ==========  ==========
setup slack at SS (ps)        +16.9       +15.8
hold slack at FF (ps)         +10.2       +7.5
clock latency at SS (ps)      395.6       392.3
port registers from the mean  11.8        32.4
cell area (um2)               5,297.3     5,366.1
mutants caught, all           27 of 30    27 of 30
mutants caught, control       20 of 20    20 of 20
DRC, LVS                      pass        pass
============================  ==========  ==========
