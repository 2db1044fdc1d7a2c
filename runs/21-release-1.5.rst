Release 1.5
===========

Release 1.5 mends the tile's configuration copies, so that a load that meets a
broadcast under way takes the last whole one, and makes the flow fail on
negative routed slack. Both levels were laid out again from synthesis. Run 92
rebuilt release 1.4's sources (8d90371) on this machine, to the same final
slack as run 86, and is the baseline of the layout's stages. Power is compared
with run 89, the release 1.4 sign-off.

The fault
---------

A tile kept a pending and an active copy. ``complete`` took ``cfg_last`` of
every word, and the active copy loaded at the start of a load only while it
was set. The first word of the next broadcast cleared it and began to
overwrite the pending copy, so a whole broadcast that no load had taken yet was
lost, and the load kept the older active copy, or the reset defaults after a
reset. At the macro this showed when one value was committed twice before an
event, and when a commit followed a core reset, which is the power-up order of
the integration notes whenever the ring holds more than its defaults.

The new tests fail on release 1.4's ``dtf_tile_config.sv`` and pass on the
mended one, in both simulators:

=========================  ==========================  ==================
test                       release 1.4                 release 1.5
=========================  ==========================  ==================
tile ``late_broadcast``    255 passed, 7 failed        262 passed
tile ``reset_broadcast``   21 passed, 21 failed        42 passed
bench ``recommit``         BENCH FAIL: 10 checks       BENCH PASS
=========================  ==========================  ==================

::

    FAIL jet 151 (4 constituents): result 068926d830470b2f, expected c00926d830470b2f (broadcast 227 ended in cycle 30307, hand-over 30049, load from cycle 30265, buffer returned 30312)

``recommit`` runs two halves, which the bench also takes alone as
``commit_twice`` (4 failed checks over 3 events on release 1.4) and
``reset_recommit`` (9 failed checks, 4 of 7 events). The combined run stops
at its tenth failure, part way into the second half.

The mend keeps a latest copy, which takes the whole pending copy in the cycle
after each marked last word, and a load takes the latest copy, or the pending
copy itself in that cycle. That adds 136 flip-flops a tile behind a clock gate
of their own (7,652 registers against 7,516).

The routed slack gate
---------------------

The flow judged slack only at global routing, setup alone and down to
-50 ps. The final report now reads setup at SS and hold at SS and FF on the
routed level with sign-off's extraction, and fails unless ``signoff/pending``
lists the miss as ``routed_setup_LEVEL`` or ``routed_hold_LEVEL``. On run 92's
tile it failed with a 690 ps clock and with 20 ps of hold uncertainty, passed
with the row listed, and stopped on a row without a reason:

::

    routed slack: setup at SS -7.7 ps, not listed in signoff/pending
    routed slack: hold at FF -3.0 ps, not listed in signoff/pending

Run 95 below met it on a real layout.

Run 93: both levels laid out again
----------------------------------

``make all views`` at c6a52c9. The tile keeps its slack. The top's RTL,
synthesis, floorplan and the tile's LEF are run 92's bit for bit, but the
tile's new timing views moved the top's timing-driven placement:

==========================  ==============  ==============
top, setup / hold at SS     run 92          run 93
==========================  ==============  ==============
clock tree                  +25.8 / +28.9   +8.0 / +21.6
global route                -11.9 / +27.8   -4.5 / +15.9
global route overflow       1 track         24 tracks on 8 edges
detailed route              +9.6 / +26.4    -95.6 / +17.5
recovery                    --              +10.3 / +26.9
final, hold at FF           +16.0, +8.0     +7.6, +7.9
==========================  ==============  ==============

Both runs find their tightest place at the south-west corner of tile 6, where
the channel between columns 2 and 3 meets the strip beside the tile's first
pins (125% and 128% of what detailed routing can fill). In run 93 the
detailed router took two late nets from feeder 6 to tile 6 round it, up over
the tile on M7 and back along the channel between the rows: 242 and 238 um of
wire for pins 47 and 52 um apart, 52 and 41 fF. The routed repair of the
route stage undid each of its rounds (the wires are crowded). The recovery's
speed-up ran on those wires at -93 ps and could not help, since the path's
cells are SLVT already. The repair after the swaps then bought buffers up to
its margin of 10 ps:

::

    after the swaps: setup -93.0 ps, hold 1.7 ps, 1 slew or load violations
    [INFO RCX-0911] Round 6 kept: setup slack 10.228, total 0.000, hold slack 8.486, pins at or over limits 0.
    routed slack: setup at SS 7.6 ps, hold at SS 25.1 ps, hold at FF 7.9 ps

The worst path runs from ``g_feeder[6].u_feeder.index`` through the read
multiplexer of the feeder to ``u_tile_6/wr_data``. The top misses its aim of
15 ps but keeps positive slack, and flat timing reads +6.74 ps.

Runs 94 to 98: attempts on the top's detour
-------------------------------------------

Each started from run 93's top and none was kept.

- Run 94: a fresh global route ahead of the detailed route ended with 25
  tracks over, and the route stage read -12.1 ps. It is another draw of the
  same crowding, not a fix of it.
- Run 95: the repair after the swaps aimed at the kept 15.2 ps instead of
  10 ps. It kept one round at -10.8 ps, and the final report failed the new
  gate at -21.8 ps.
- Run 96: 100 rounds of congestion removal in place of the early end. The
  overflow stayed at 24 tracks and the route at -95.6 ps.
- Run 97: the strip beside each channel mouth held to half density. The
  congestion moved to the next mouth at clock tree time (138%), and the second
  global route stopped with GRT-0116.
- Run 98: the 208 nets of paths below 15.2 ps at global routing bounded to
  1.5 times the span of their pins in the detailed route. The two detoured nets
  were not among them, since their paths had slack at global routing, and the
  route read -95.6 ps again.

Figures
-------

Power from ``make check-power CHECK_STAGE=final``, standard cells only. The
SRAM macros' own power rests on their typical-only model and is not included.

======================================  ==============  ==============
figure                                  run 89          run 93
======================================  ==============  ==============
full load at SS                         25.73 mW        25.45 mW
partial load at SS                      30.4%           30.3%
idle load at SS                         14.2%           14.1%
idle at SS                              3.65 mW         3.58 mW
full, partial, idle at TT               30.13 mW,       29.63 mW,
                                        24.9%, 7.4%     24.3%, 6.7%
leakage at SS idle                      2.00 mW         2.17 mW
tile RVT / LVT / SLVT at SS idle (mW)   0.52/0.86/0.22  0.55/0.85/0.26
top RVT / LVT / SLVT at SS idle (mW)    0.07/0.14/0.19  0.07/0.13/0.32
flip-flops gated, SLVT cells            99.8%, 1.1%     99.8%, 1.4%
tile setup SS / hold FF                 +15.0 / +9.0    +15.0 / +11.8
top setup SS / hold FF                  +16.0 / +8.0    +7.6 / +7.9
flat setup SS / hold SS / hold FF       +14.8 / +31.4   +6.74 / +25.10
                                        / +9.0          / +7.97
======================================  ==============  ==============

Timing is from the flow's final report on sign-off's extraction, flat timing
from ``make check-flat-timing``. Leakage rose with the top's SLVT cells, 2,341
against 1,383 in run 92.

Run 99: trial sign-off
----------------------

``signoff run`` of each level on run 93's build, before the bench's new run
was added: the tile gave SIGNOFF PASS (29 passed) in 10 minutes, and the top
SIGNOFF PASS (30 passed) in 33 minutes on 6 cores, with setup +7.7 ps at SS
and hold +8.0 ps at FF.

Run 100: clean-checkout sign-off
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 8950bde beside the
locked limits, with ``build/`` an empty link, on 8 cores (62 minutes). It
rebuilt both levels to run 93's layouts, bit for bit, and signed both off:

::

    SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rainy_dtf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS flat timing: setup SS +6.74 ps, hold SS +25.10 ps, hold FF +7.97 ps
    PASS power at SS: full load 25.45 mW in standard cells, partial 30.3% and idle 14.1% of it
    PASS static IR drop: worst rail 0.60% of the supply for tile and top together (at most 2.5%)
    PASS gating and thresholds: 99.8% of flip-flops gated (at least 90%), 1.4% of cells SLVT (at most 35%)

Scan shift and the four-state check passed at both levels. Sign-off read
+15.0 ps of setup at SS and +11.7 ps of hold at FF in the tile, and +7.7 and
+8.0 ps at the top, whose port registers lie within 17.0 ps of their mean
arrival. An earlier start of the same run from
a clone that had no locked limits beside it was stopped once its tile gave
SIGNOFF PASS without ``lock``.

Mutants: the tile caught 27 of 30 and 17 of 20 in control, the top 26 of 30
and 20 of 20. The top's survivors are 2, 5, 10 and 25. Top 5 is release 1.4's
top 6, whose proof still passes, and top 10, new among the survivors, is
proved unobservable by ``formal/top_10``, whose bad twin fails.

Runs 101 and 102: release
-------------------------

``signoff run signoff/NAME.toml --release`` at 63d6119 on run 100's build,
tile and then top, in 11 and 24 minutes:

::

    SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rainy_dtf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not done
--------

- The top misses the 15 ps of setup it aims at, and no fix of the crowding at
  the channel mouths was found.
- The tests cannot tell whether a load in the cycle right after a marked last
  word takes the pending copy, since the ports do not show the cycle in which
  a load starts. A tile whose loads always take the latest copy passes them.
- The unit bench runs the tile at SLOTS = 11 only. At SLOTS = 16 its merge
  schedule of 26 cycles fails on full jets, which take 27.
