Runs 32 to 36: sign-off of the closed layouts
=============================================

Runs 32 and 33 were whole sign-off runs in the working tree on the layouts of
runs 29 to 31 (commit 98cb679, with the RTL change of run 28). Run 34 is
``make signoff`` on a clean checkout of commit c3325b8, which adds the layout
timer's setting of design review item L6 and the hand-off constraints. Runs 35
and 36 are ``signoff run ... --release`` of both levels on the layouts of run
34.

Runs 32 and 33
--------------

The tile passed every check but the record, because its power figure on the
workload moved by more than 2% (5.94 against 5.79 mW) with the RTL change.
The top, run with ``--record``, passed every check but ``levels``, which reads
the tile's verdict:

::

  FAIL  record       16 of 17 items passed, 0 s
          fail power_mw: 5.9405, recorded as 5.794 (within 0.116)
  SIGNOFF FAIL dtf_tile (not signed off): 28 passed; failed: record

  FAIL  levels       0 of 1 items passed, 0 s
          fail dtf_tile: build/signoff/dtf_tile/report.json says FAIL
  SIGNOFF FAIL rainy_dtf (not signed off): 28 passed; failed: levels

Hold at the top was +4.4 ps at FF, on ``in_data[35]`` into the input register.
The layout timer then still read some arcs slower than sign-off, so the
flow's repair aimed at other paths. With its model of inputs that switch
together turned off (item L6) the same flow gave +8.3 ps there.

Run 34: make signoff on a clean checkout
----------------------------------------

A fresh clone of c3325b8 with ``build/`` an empty link ran
``make signoff SIGNOFF_FLAGS=--record`` in 59 min 41 s on 8 threads: both
levels to GDS and their views, the whole sign-off of each level, and
``make checks``. Both levels signed off:

::

  SIGNOFF PASS dtf_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rainy_dtf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` was not applicable in the clone, which has no locked limits beside
it. The working tree's copies of the limits equal the locked ones (run 33,
``PASS lock``). ``record`` wrote the figures now in ``runs/signoff.csv``.

=================================  ===================  ===================
figure                             dtf_tile             rainy_dtf
=================================  ===================  ===================
setup slack at SS (ps)             +22.0                +16.8
hold slack (ps)                    +8.9                 +8.3
synthesized cells                  38,007               22,965
die area (um2)                     10,003               97,653
IR drop, VDD and VSS (%)           0.16 and 0.23        0.49 and 0.52
mutants caught, all and control    27 of 30, 16 of 20   27 of 30, 19 of 20
power on the workload run (mW)     5.97                 50.92
=================================  ===================  ===================

The project's own checks passed on the same layouts:

::

  PASS scan shift dtf_tile: 2 chains at 100 MHz, 7480 of 7480 bits arrived, 7479 of 7479 scan flip-flops shifted
  PASS scan shift rainy_dtf: 20 chains at 100 MHz, 29920 of 29920 bits arrived, 4977 of 4977 scan flip-flops shifted
  PASS four-state: control outputs of the top and the tiles known after reset in the RTL and in build/dtf_tile/synth.v and build/rainy_dtf/synth.v
  PASS gating and thresholds: 99.6% of flip-flops gated (at least 90%), 11.7% of cells SLVT (at most 35%) over the macro
  PASS flat timing: setup SS +12.31 ps, hold SS +24.47 ps, hold FF +8.13 ps
  PASS power: full load 35.06 mW in standard cells, partial 27.3%, idle 10.2% of it
  pass  VDD: tile 1.12 mV + top 3.44 mV = 0.65% of 0.7 V
  pass  VSS: tile 1.63 mV + top 3.64 mV = 0.75% of 0.7 V
  PASS static IR drop: worst rail 0.75% of the supply for tile and top together (at most 2.5%)

Flat timing in OpenSTA reads setup 4.5 ps below the top's own sign-off. Its
worst path runs from ``u_tile_4/control.res_valid`` through the collector's
grant into ``u_collector.g_link[2].data_q[56]``, which the top's sign-off
times through the tile's view. The IR-drop sum adds the
worst drop at any cell pin of each level's own analysis, rail by rail.

Power and timing through the SRAM rest on its typical-only model and are
estimates.
