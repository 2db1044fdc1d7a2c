Spare cells
===========

Release 1.4 adds spare cells to both levels, so that a logic fix after the
base layers are frozen needs new metal only (floorplan notes, Spare cells;
integration notes, Metal-only fixes). Run 81 is the baseline, a rebuild of
54da42e on this machine. Run 82 is the spare-cell build of 760b6d1, which
rebuilt both levels from the floorplan on the baseline's synthesis. Runs 83
and 84 are studies of the top after it.

Run 82: the spare-cell build
----------------------------

``flow/spares.tcl`` placed 36 clusters of 14 RVT cells in each level, 21
spread and 15 among the tile's controller and tests, 12 spread and 24 among
the top's input unit, feeders and collector. Every spare is in the final DEF,
unmoved since legalization:

==================  ======  =====
cell                tile    top
==================  ======  =====
TIELOx1, TIEHIx1    36, 36  36, 36
NAND2x1             72      72
NOR2x1              72      72
INVx1               72      72
BUFx2               36      36
AOI21x1             36      36
AOI22x1             36      36
AO22x1              36      72
XOR2x2              36      --
SDFHx1              36      36
all                 504     504
==================  ======  =====

===============================  ==============  ==============
figure                           run 81          run 82
===============================  ==============  ==============
tile setup at SS                 +11.0 ps        +15.0 ps
tile hold at FF                  +7.7 ps         +9.0 ps
top setup at SS                  +17.0 ps        +12.3 ps
top hold at FF                   +10.3 ps        +8.0 ps
tile placement region            --              73.2%
top's strip                      --              70.9%
tile chains                      3,739, 3,740    3,757, 3,758
top chains 16 to 18              1,495, 1,496    1,507, 1,508
===============================  ==============  ==============

Both levels routed with no router or antenna violation. ``make
check-floorplan``, ``make check-chains``, ``check-scan`` and
``check-gating-vt`` (``CHECK_STAGE=final``) passed, the gating check at 99.9%
in the tile and 97.9% at the top, with no change to its script: the spare
flip-flops sit behind clock gates. ``make equivalence`` passed at both levels.
Sign-off's structure, equiv, rtl, crossings, placement and routing checks
passed at both levels with no new entry in the configuration; with ``--only``
the verdict is SIGNOFF PARTIAL, as it must be.

The top misses its bar of 15 ps of setup at SS by 2.7 ps. Its worst path runs
inside feeder 6, from ``g_feeder[6].u_feeder.open`` to ``entry[54]``, with no
tile pin on it:

::

    clock network delay (propagated)  424.8  launch
    g_feeder[6].u_feeder.entry[54]$_DFF_P_/D  1031.9  data arrival time
    clock network delay (propagated)  364.1  capture
                                        12.3   slack (MET)

The same path read +51.6 ps in run 81, where its two registers stood 82 um
apart against 103 um now, and seven slew buffers carry the longer wire.

Run 83: the top without spares on run 82's tile
-----------------------------------------------

To tell the tile's new views from the top's own spares, the top of 54da42e,
without spares, was built on the views of run 82's tile. It read +12.5 ps of
setup at SS and +9.6 ps of hold at FF, its worst path from the input unit
(``u_input.beat_valid[3]``) into ``g_feeder[6].u_feeder.entry[98]``. The loss
at the top therefore comes from the tile's changed views, not from the top's
spares, which cost 0.2 ps beside it. The tile's registers sit 4.5 ps earlier
on its tree (215.8 against 220.2 ps from an ideal edge at SS), and the top,
which clocks its groups against the tiles' flip-flops, placed and clocked its
feeders again.

Run 84: a higher setup margin at the top
----------------------------------------

The top's setup margin for repair was raised from 10 to 16 ps on run 82's
tile. Repair then spent SLVT cells (leakage before recovery 1.217 mW against
0.678 mW) and the recovery ended at -2.0 ps, final -2.3 ps. The change was
dropped.

Open
----

- The top's setup at SS is +12.3 ps, under the bar of 15 ps. A top that keeps
  15 ps on the new tile views was not found in the time of this work.
- No metal-only fix was made or tried, and the ``[frozen]`` table in the
  integration notes is an untested example.
- No whole sign-off was run on these layouts: timing, power, drop, DRC and LVS
  were not judged.
