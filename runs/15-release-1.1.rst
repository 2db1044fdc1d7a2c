Release 1.1
===========

Runs 42, 44 and 46 are ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone with ``build/`` an empty link: both levels to GDS and their views, the
whole sign-off of each level, and ``make checks``. Run 42 was made on d28d07a,
run 44 on 4199207 and run 46 on 20fcb86, the release commit. Runs 47 and 48
are ``signoff run signoff/NAME.toml --release`` of both levels on the layouts
of run 46.

Run 42
------

Both levels signed off and every check of the project's own passed, in
59 min 36 s::

  SIGNOFF PASS dtf_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rainy_dtf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  PASS power at SS: full load 27.97 mW in standard cells, partial 29.5% and idle 12.8% of it

The top's setup slack at SS was +2.7 ps, from ``u_reset_stretch.released``
to ``u_input.warm[3]``, whose capture clock ran through an RVT leaf buffer
(``clkbuf_leaf_34_clk``, BUFx4_ASAP7_75t_R). The recovery stage had moved 233
clock buffers of the tile and 167 of the top to RVT, judged on the paths that
they launch alone. The tile's clock skew was 40.6 ps. Commit 4199207 keeps
every cell whose output carries a clock out of the recovery (run 43 in the
record Power at the specified corner).

Runs 44 and 45
--------------

With the clock buffers kept out, the tile signed off with setup +12.1 ps,
hold +11.4 ps and a clock skew of 18.2 ps, against 40.6 ps in run 42. The top
missed setup at SS by 0.45 ps on one endpoint, and the run was stopped there::

  SIGNOFF PASS dtf_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  FAIL  slack        35 of 36 items passed, 290 s
          fail setup/func/SS: -0.000453 ns (at least 0), g_feeder[5].u_feeder.index[0]$_DFF_P_/QN to u_tile_5/wr_data[9]; 1 of 10635 endpoints miss, by 0.000453 ns in all

The flow read the same path at +16.1 ps. Its data delay agreed with sign-off
within 4 ps, but the launch clock, through the feeder's control gate, arrived
at 442.9 ps in the flow and at 459.6 ps in sign-off, the difference spread
over its twelve stages. The top clocks its own registers about
one tile insertion after the tiles' clock pins, so its paths into the tiles'
write ports carry the whole of that difference, and the recovery had moved the
feeder's index register to RVT on the flow's figure. The top's recovery now
keeps 30 ps (20fcb86). Run 45 rebuilt the top in the working tree and ran
sign-off's slack check on it::

  PASS  slack        36 of 36 items passed, 138 s
  figures: period_ns=0.7127 setup_slack_ns=0.00668 hold_slack_ns=0.008557

Run 46
------

A fresh clone of 20fcb86 rebuilt both levels and signed both off, and every
check of the project's own passed, in 66 min 55 s with a CI run beside it::

  SIGNOFF PASS dtf_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rainy_dtf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  PASS power at SS: full load 28.49 mW in standard cells, partial 30.4% and idle 14.0% of it (TT 33.01 mW, 24.2% and 6.4%, not judged)
  PASS flat timing: setup SS +11.29 ps, hold SS +33.46 ps, hold FF +8.33 ps
  PASS gating and thresholds: 99.8% of flip-flops gated (at least 90%), 2.2% of cells SLVT (at most 35%)
  PASS static IR drop: worst rail 0.66% of the supply for tile and top together (at most 2.5%)

The tile's figures equal run 44's, since its inputs did not change. The mutant
survivors of both levels are the same as in run 34 (tile 5, 21, 27, 99, 102,
105 and 110, top 2, 6, 25 and 104).

Before and after
----------------

Release 1.0's sign-off figures are those of run 34 and its power those of run
37. Power is for the standard cells, and the SRAMs (estimates) are left out.

=================================  ===================  ===================
figure                             release 1.0          release 1.1 (46)
=================================  ===================  ===================
tile setup at SS, hold (ps)        +22.0, +8.9          +12.1, +11.4
top setup at SS, hold (ps)         +16.8, +8.3          +6.7, +8.6
flat setup at SS, hold at FF (ps)  +12.3, +8.1          +11.3, +8.3
tile clock skew (ps)               --                   18.2
synthesized cells, tile and top    38,007 and 22,965    41,501 and 23,571
SLVT share of cells                11.7%                2.2%
full load at SS and TT (mW)        35.80 and 35.06      28.49 and 33.01
partial load at SS and TT          41.9% and 27.3%      30.4% and 24.2%
idle load at SS and TT             28.4% and 10.2%      14.0% and 6.4%
leakage at SS, idle (mW)           8.08                 2.51
tile leakage at SS, R, L, SL (mW)  0, 4.36, 2.09        0.53, 0.99, 0.42
top leakage at SS, R, L, SL (mW)   0, 0.44, 1.19        0.06, 0.16, 0.35
sign-off power on the workload     5.97 and 50.9        5.78 and 48.7
at TT, tile and top (mW)
IR drop, VDD and VSS (%)           0.65, 0.75           0.62, 0.66
coverage and mutants               unchanged            unchanged
die and tile area (um2)            97,653 and 10,003    97,653 and 10,003
=================================  ===================  ===================

``lock`` was not applicable in the clones, which have no locked limits beside
them. The working tree's copies of the limits equal the locked ones. The
figures of run 44 are recorded in ``runs/signoff.csv``.

Runs 47 and 48
--------------

The release runs on the layouts of run 46 compared every figure with the
record and passed at both levels, the top reading the tile's release verdict::

  SIGNOFF PASS dtf_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rainy_dtf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Tag v1.0
--------

``make all`` on a fresh clone of the tag v1.0 (c3325b8), with ``build/`` an
empty link, built both levels to GDS and their views in 250 s with exit 0.
