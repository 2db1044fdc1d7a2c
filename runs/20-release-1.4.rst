Release 1.4
===========

Release 1.4 adds spare cells to both levels (run record Spare cells), states
the input transition limit of the hand-off views (run record Input transition
limits), and holds each level's setup slack at sign-off to the margin that its
recovery assumes. It tries to lower leakage with the kit's SRAM threshold
voltage and the idle clock of the tile's free-running flip-flops, and keeps
neither. RTL, bench and limits are those of release 1.3. Run 81 (a rebuild of
54da42e, the layouts of release 1.3) is the baseline of every table.

Run 85: speed-up to the kept margin
-----------------------------------

The top's setup slack at sign-off moved by several picoseconds whenever the
tile's views changed: +12.3 ps with the spare cells (run 82), +12.5 ps for the
top alone on that tile's views (run 83). The repairs ahead of routing judge
estimated wires and aim at 10 ps, so nothing holds the 15 ps that the top's
recovery margin assumes. A step at the end of the recovery
(``flow/recover.tcl``) now moves every cell on a path below the kept slack
plus 0.2 ps (10.2 ps in the tile, 15.2 ps at the top) to the next lower
threshold voltage, worst paths first, and takes a move back where hold at FF
falls below 8 ps. The twins share footprint and pins, so no wire moves.

To see it act on layouts that already keep their margin, run 85 ran the
recovery of run 81's top with a margin of 25.2 ps:

::

    speed-up round 1: 500 paths below 25.2 ps, 788 cells moved, 0 went back, worst 18.2 ps
    speed-up round 2: 415 paths below 25.2 ps, 144 cells moved, 0 went back, worst 23.8 ps
    speed-up round 3: 1 paths below 25.2 ps, 1 cells moved, 0 went back, worst 25.2 ps
    after the swaps: setup 25.2 ps, hold 8.4 ps, 0 slew or load violations

With the real margins the step moves nothing on run 81's layouts.

Run 86: the release layouts
---------------------------

``make all views`` on 5eb4a3b (spare cells, input limits, speed-up) in 17
minutes, then ``make check-power CHECK_STAGE=final``. The tile is bit for bit
run 82's. At the top the speed-up moved 3 cells and took setup from below
15.2 ps to +16.0 ps:

::

    speed-up round 1: 2 paths below 15.2 ps, 3 cells moved, 0 went back, worst 16.0 ps

The tile's global-route stage resized its clock tree in two rounds instead of
one and left 26 BUFx16f clock buffers where run 81 kept 122, and its recovery
ended with 9.0 ps of hold, so the routed repair did not run. Full load at SS
fell 5.2%, mostly in the clock trees (10.48 to 9.14 mW), outside the 1% band
around release 1.3's 27.15 mW. Idle fell less, by 0.14 mW, so the ratio of
idle to full load rose from 14.0% to 14.2%.

Run 87: the tile's free-running branch
--------------------------------------

The tile's five free-running flip-flops (``ack_in``, ``reset_port_n``,
``reset_delay[0:2]``) hung on a chain of six BUFx4 and BUFx8 buffers below
``clkbuf_3_1_0_clk`` that only delays them to the gated trees' latency (design
review item P3). A step after the tree moved them onto that buffer and removed
the chain, six buffers a tile. The tile kept +14.5 ps and +12.6 ps, and idle
at SS fell from 3.79 to 3.67 mW. But sign-off's timing group failed on port
skew, since ``ack_in`` and ``reset_port_n`` capture the tile's ports:

::

    fail port_skew/func/SS/clk: 0.07449 ns (at most 0.035635), ack_in$_DFF_P_/CLK at 0.1704, mean 0.2449; 2 of 148 port registers over

The step was not kept. A chain for the two port registers alone would keep
most of the buffers.

Run 88: the SRAM threshold voltage in the recovery
--------------------------------------------------

A build of the recovery with a last step from RVT to the kit's SRAM flavour
(``*_ASAP7_75t_SRAM``), its LEF and Liberty read only from the recovery on,
left the tile's route.def bit for bit as in run 81. Every tool took the
flavour once the extraction read its LEF: the router, the GDS merge, sign-off's
drc and lvs on the tile, the equivalence proof and the power check (with the
flavour added to its list). Leakage at SS idle rose from 2.10 to 2.20 mW. RVT
and SRAM cells together leaked 0.42 mW against RVT's 0.60 mW, but the tile's
swaps left hold at 7.5 ps, the routed repair ran and left 863 SLVT cells a
tile against 528, and the top, placed again on the tile's new views, entered
the recovery with 8,305 SLVT cells against 6,907. An earlier build that also
moved flip-flops left the top at +0.4 ps of setup. Neither was kept, and the
aim of 1.8 mW was not met. Synthesis was not given the flavour.

Runs 89 to 91: release
----------------------

Run 89 was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
5eb4a3b beside the locked limits, with ``build/`` an empty link, on 8 cores
(120 minutes, while other runs shared the machine for the first half). It
rebuilt both levels to the layouts of run 86, bit for bit, and signed both
off:

::

    SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rainy_dtf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS flat timing: setup SS +14.82 ps, hold SS +31.37 ps, hold FF +8.95 ps
    PASS power at SS: full load 25.73 mW in standard cells, partial 30.4% and idle 14.2% of it
    PASS static IR drop: worst rail 0.64% of the supply for tile and top together (at most 2.5%)
    PASS gating and thresholds: 99.8% of flip-flops gated (at least 90%), 1.1% of cells SLVT (at most 35%)

Scan shift and the four-state check passed at both levels. Sign-off read
+14.8 ps of setup at SS and +9.0 ps of hold at FF in the tile, and +15.8 and
+7.5 ps at the top, whose port registers lie within 32.4 ps of their mean
arrival (limit 35.6 ps). The top's drc took 52 minutes of its run. Commit
200277c added the figures that run 89 recorded to runs/signoff.csv.

Runs 90 and 91 were ``signoff run signoff/NAME.toml --release`` at 200277c on
run 89's build, tile and then top:

::

    SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rainy_dtf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 90 took 24 minutes and run 91 44 minutes, of which drc took 44.

Figures
-------

Power from ``make check-power CHECK_STAGE=final``, standard cells only. The
SRAM macros' own power rests on their typical-only model and is not included.

======================================  ==============  ==============  ==============
figure                                  run 81          run 87          runs 86, 89
======================================  ==============  ==============  ==============
full load at SS                         27.15 mW        26.35 mW        25.73 mW
partial load at SS                      30.3%           30.2%           30.4%
idle load at SS                         14.0%           13.9%           14.2%
idle at SS                              3.79 mW         3.67 mW         3.65 mW
full, partial, idle at TT               31.78 mW,       30.77 mW,       30.13 mW,
                                        24.9%, 7.3%     24.6%, 7.0%     24.9%, 7.4%
clock trees at SS, full / idle          10.48 / 1.50    9.66 / 1.38     9.14 / 1.46
leakage at SS idle                      2.10 mW         2.09 mW         2.00 mW
tile RVT / LVT / SLVT at SS idle (mW)   0.54/0.91/0.27  0.54/0.86/0.29  0.52/0.86/0.22
top RVT / LVT / SLVT at SS idle (mW)    0.07/0.15/0.18  0.07/0.16/0.18  0.07/0.14/0.19
standard cells, macro                   398,062         399,436         399,278
spare cells, tile / top                 0 / 0           0 / 0           504 / 504
tile setup SS / hold FF                 +11.0 / +7.7    +14.5 / +12.6   +15.0 / +9.0
top setup SS / hold FF                  +17.0 / +10.3   +17.0 / +9.0    +16.0 / +8.0
input limit, macro / tile               --              --              320 / 73 ps
======================================  ==============  ==============  ==============

Timing is from the flow's final report on sign-off's extraction. The clock
trees' idle power was not split by branch in these runs.

Not done
--------

- No layout reaches the idle aim of 13% of full load, and leakage stays above
  1.8 mW.
- At the tile's limit of 73 ps the views' tables read ``cfg_valid`` at
  -0.6 ps of setup margin at SS, while the layout's timer reads +0.01 ps.
- The SymbiYosys proofs of tile mutant 105 and top mutants 2 and 25 were not
  tried in this release.
