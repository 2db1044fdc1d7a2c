Power at the specified corner
=============================

Runs 37 to 43. Release 1.0 met its power targets at TT 0.7 V 25 C, but the
specification gives every target at SS 0.63 V 100 C. The power check now
simulates each load once and reads the same pin activity at SS and at TT
(4dcd573). It judges SS and prints TT beside it, and it breaks leakage down
by threshold voltage. The runs below use that check. A flow run builds both
levels to GDS and views with ``make all``, and the check is
``make check-power CHECK_STAGE=final`` on its routed netlists and SPEF.

Baseline (run 37)
-----------------

The check ran on the release 1.0 layouts (c3325b8). It reproduced the TT
figures of the release, and at SS it missed both ratios::

    SS      full         4853.0    35.797       7.799      2.088    37.885
    SS      partial      4853.0    15.014       8.014      1.223    16.237
    SS      idle         4853.0    10.183       8.080      1.031    11.214
    FAIL  partial at SS: standard cells at 41.9% of full load, at most 35%
    FAIL  idle at SS: standard cells at 28.4% of full load, at most 15%

Leakage was 8.08 of the 10.18 mW of idle load. The SLVT cells, 12% of the
cells, leaked 3.28 mW of it and the LVT cells 4.80 mW. At the idle load's
rate of dynamic power (2.1 mW at SS), the idle target needed the leakage
below about 2.3 mW. Both ratios were listed in ``signoff/pending`` (9dedd3a).

Attempt 1: recovery after routing (run 38)
------------------------------------------

A new stage between routing and fill (``flow/recover.tcl``, 362a2ba) moves
cells with setup slack above 15 ps at SS from SLVT to LVT and from LVT to RVT,
in groups with one timing update each, and takes back every move that leaves
less, or that leaves a flip-flop under 8 ps of hold slack at FF. The twins
share footprint and pins, so the routing stands. A first try left the tile at
+3.7 ps: swapped flip-flops changed their clock nets' load, and the clock's
arrival moved on paths without a swap of their own. Swapped cells that end
under the margin now go back, and the routed repair then mends hold on the
shift paths::

    recovery SL to L: 5423 candidates, 2018 swapped, 3405 went back
    recovery L to R: 39330 candidates, 19952 swapped, 19287 went back
    standard-cell leakage at SS 0.682 mW before, 0.343 mW after

Leakage at SS fell to 4.21 mW, and the ratios to 36.4% and 21.6%. More than
half of the remaining leakage sat in SLVT cells, 27,704 in the tiles and 5,396
at the top, and synthesis alone had put 4,960 of them into each tile.

Attempt 2: synthesis with RVT (run 39)
--------------------------------------

Synthesis took RVT beside LVT and SLVT, with the leakiest twin of a cell
priced at twice its area (5cfdc24), and every layout stage could use RVT
(1ce5dc1). The tile came out of synthesis with 33,397 RVT, 8,612 LVT and 83
SLVT cells, 42,093 in all against 38,008, and 6% more area. It closed at
placement (+22.8 ps) and routed clean at 76% utilization with +17.6 ps. The
recovery of attempt 1 then took the tile from 0.332 to 0.206 mW and the top
from 0.743 to 0.487 mW. Leakage at SS fell to 2.79 mW and partial load met its
target (34.4%). Idle load stayed at 19.4%, now with 2.64 mW of dynamic power
against 2.79 mW of leakage.

Attempt 3: idle clock gating and recovery one cell at a time (runs 40 and 41)
-----------------------------------------------------------------------------

The idle load's dynamic power was the free-running clock. Two RTL changes,
made for this reason after the freeze (design review item P2), gate it:

- the tile's three port gates and three port flags run from one shared gate,
  open only while a port request or a flag is set (5ca1c79);
- the input unit takes a beat's 78 field bits only with ``in_valid``, and its
  stream flags run only while a beat is in flight (d5dac34).

The bench's 13 runs, the unit benches, the model's tests, sign-off's source
checks (coverage and mutants unchanged at both levels) and the equivalence of
both routed netlists passed on them. Run 40 took idle load to 16.6%, with its
dynamic power at 1.75 mW, but the new layout left 2,003 SLVT cells in each
tile after recovery. The groups of the recovery were the cause: cells of one
group that share a path went back together, and a second group pass put the
same cells together again and swapped none. Each step now ends with the cells
that a group left, one at a time (5b1a46a)::

    recovery SL to L in groups: 5050 candidates, 3135 swapped, 1913 went back
    recovery SL to L singly: 1913 candidates, 1148 swapped
    recovery L to R in groups: 17427 candidates, 6350 swapped, 10840 went back
    recovery L to R singly: 10818 candidates, 2938 swapped
    standard-cell leakage at SS 0.400 mW before, 0.176 mW after

The top's stage went from 0.783 to 0.241 mW, with SLVT cells from 7,387 to
1,106. The stage takes about a minute a level. Run 41 met both targets::

    SS      full         4853.0    27.966       2.073      2.088    30.054
    SS      partial      4853.0     8.239       2.149      1.224     9.462
    SS      idle         4853.0     3.586       2.163      1.031     4.617
    TT      full         4853.0    32.803       0.227      2.088    34.891
    TT      partial      4853.0     7.882       0.231      1.224     9.106
    TT      idle         4853.0     2.001       0.232      1.031     3.032

Run 41's tree is d5dac34, and ``make all`` on the working tree at that
commit gave byte-equal DEF files at both levels. Both rows were taken off
``signoff/pending`` (e52db1a).

Clock buffers (runs 42 and 43)
------------------------------

``make signoff`` on a clean checkout of d28d07a (run 42) signed both levels
off and repeated run 41's power figures, but the top's setup slack at SS in
sign-off was +2.7 ps, against +9.3 ps in the flow. Its capture clock ran
through an RVT leaf buffer. The timer gives clock pins the slack of the paths
that they launch, so the recovery had taken 233 clock buffers of the tile and
167 of the top for data cells and moved them to RVT, judged on their launch
paths alone. A cell whose output carries a clock is now left alone
(4199207), so each tree keeps one threshold voltage and the balance that the
tree builder gave it. Run 43 is ``make all`` and the checks on that commit in
the working tree::

    dtf_tile   standard-cell leakage at SS 0.400 mW before, 0.182 mW after
    rainy_dtf  standard-cell leakage at SS 0.884 mW before, 0.327 mW after
    PASS power at SS: full load 28.38 mW in standard cells, partial 30.1% and
      idle 13.6% of it (TT 32.99 mW, 24.2% and 6.3%, not judged)

Leakage at SS rose from 2.16 to 2.39 mW, and the flow's slack at SS rose from
+10.2 to +15.0 ps in the tile and from +9.3 to +12.6 ps at the top.

Before and after
----------------

Standard cells only. The SRAMs draw 2.09, 1.22 and 1.03 mW at full, partial
and idle load at both corners, on their typical-only model (estimates).

===================================  ==============  ==============
figure                               run 37 (1.0)    run 43
===================================  ==============  ==============
full load, SS / TT                   35.80 / 35.06   28.38 / 32.99
partial load, SS / TT                41.9% / 27.3%   30.1% / 24.2%
idle load, SS / TT                   28.4% / 10.2%   13.6% / 6.3%
leakage at SS, idle                  8.08 mW         2.39 mW
leakage at TT, idle                  1.00 mW         0.26 mW
tile leakage at SS, R / L / SL       0 / 4.36 / 2.09 0.53 / 0.99 / 0.42
top leakage at SS, R / L / SL        0 / 0.44 / 1.19 0.06 / 0.17 / 0.23
tile cells, R / L / SL               0 / 39,376 /    35,685 / 8,839 /
                                     4,463           796
top cells, R / L / SL                0 / 28,033 /    27,251 / 8,838 /
                                     9,846           1,618
flat setup SS / hold FF              +12.3 / +8.1    +11.6 / +8.3
flip-flops gated                     99.6%           99.8%
SLVT share of cells                  11.7%           2.0%
===================================  ==============  ==============

Leakage rows are in mW, summed over the eight tiles, at idle. Cell counts are
for one tile and leave out tap cells. Sign-off's slack of both releases is in
the record Release 1.1.

Full load fell by 7.4 mW at SS and 2.1 mW at TT, most of it leakage, and a
little of it lower internal power in RVT cells. A lower full load makes both
ratios harder, so none of the gain comes from the denominator.

Not done or not measured
------------------------

- Setup slack was spent on leakage, down to the 15 ps margin of the recovery
  in the flow.
- The tile's ungated clock tree still holds some forty buffers in chains of
  one that delay eight free-running flip-flops and five gate inputs to the
  latency of the gated trees. They run at idle and were not changed.
- Gating the feeders' stream registers was tried and dropped: a gate above the
  existing gates deepened the top's tree by about 66 ps and the routed top
  missed by 197 ps.
- The tile has 41,502 cells in synthesis's own count (41,501 in sign-off's)
  against the planned 38,000, since RVT cells drive less and synthesis adds
  cells to meet the clock.
