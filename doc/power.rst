Rainy-DTF power
===============

The macro's power is measured on the routed netlists of both levels with
their extracted parasitics, from the switching activity of the main testbench.
The targets are judged at the slow corner (SS, 0.63 V, 100 C), the corner at
which the specification gives all of its targets. Leakage there is about
eight times its value at the typical corner (TT, 0.7 V, 25 C), and at idle the
macro draws mostly leakage, so the ratios to full load are hardest at SS. The
same activity is read at TT as well, and those figures are given beside the
SS ones. The figures below come from ``make checks`` in the sign-off run on a
clean checkout of the release commit (run 100 in the run records). The standard
cells are given apart from the SRAMs, whose figures rest on a typical-only
model and are estimates.

Loads
-----

Each load is sent by the testbench at one event every 630 cycles of ``clk``,
from the same cycle after reset and configuration, with ``ring_clk``
running. Two periods pass before the window opens, and the run ends with the
window, so the window holds no start-up and no drain. The window covers six
periods, 3,780 cycles or 2,695.1 ns from 4,853.0 ns, in every load.

=========  =====================================================  ===========
load       events in the window                                   bench run
=========  =====================================================  ===========
full       six events of eight 16-constituent jets                ``full``
partial    six events of two 8-constituent jets and six empty     ``partial``
           jets
idle       none                                                   ``idle``
=========  =====================================================  ===========

The jets are the model-generated workload and partial vectors in
``tests/cases``. Each load is simulated once on the routed netlists, and every
cell pin of both levels receives the activity, which is then read at both
corners.

Results
-------

=========  ==============  ===============  ==============  ==============
load       SS cells        share at SS      TT cells        share at TT
=========  ==============  ===============  ==============  ==============
full       25.45 mW        100%             29.63 mW        100%
partial    7.70 mW         30.3% (max 35%)  7.19 mW         24.3%
idle       3.58 mW         14.1% (max 15%)  1.98 mW         6.7%
=========  ==============  ===============  ==============  ==============

The SRAMs add 2.09, 1.22 and 1.03 mW (estimates) at full, partial and idle
load, at both corners. Leakage is 2.03 to 2.17 mW at SS and 0.22 to 0.23 mW
at TT. The figures are those of run 100, on the layouts of 8950bde; release
1.4 read 25.73 mW, 30.4% and 14.2% at SS on the same bench (run 89).

By unit, with the tile's units summed over its eight instances:

=========================  =======  =======  =======  =======  =======  =======
standard cells, mW         SS full  SS part  SS idle  TT full  TT part  TT idle
=========================  =======  =======  =======  =======  =======  =======
tile PEs                   6.544    1.623    0.719    7.316    1.188    0.068
tile min tree              0.679    0.202    0.115    0.709    0.122    0.014
tile merge unit            6.157    1.350    0.313    7.383    1.332    0.031
tile tests                 6.258    1.664    0.346    7.663    1.737    0.035
tile control               2.738    0.715    0.188    3.326    0.776    0.114
tile SRAM and ports        0.421    0.388    0.380    0.500    0.457    0.445
tile configuration         0.399    0.119    0.037    0.458    0.108    0.003
tile other (spare cells)   0.097    0.024    0.004    0.118    0.025    0.000
top feeders                1.287    0.904    0.819    1.141    0.629    0.521
top input unit             0.482    0.336    0.298    0.574    0.388    0.339
top collector              0.137    0.133    0.118    0.151    0.143    0.123
top configuration          0.123    0.123    0.123    0.140    0.140    0.140
top ring                   0.008    0.008    0.008    0.003    0.003    0.003
top resets and syncs       0.029    0.029    0.029    0.036    0.036    0.036
top other                  0.087    0.085    0.084    0.106    0.104    0.103
=========================  =======  =======  =======  =======  =======  =======

By kind:

=========================  =======  =======  =======  =======  =======  =======
standard cells, mW         SS full  SS part  SS idle  TT full  TT part  TT idle
=========================  =======  =======  =======  =======  =======  =======
clock tree and gates       8.682    2.762    1.219    10.861   3.434    1.503
registers                  11.169   2.279    0.194    14.145   2.883    0.243
logic                      3.570    0.519    0.000    4.401    0.640    0.000
leakage                    2.025    2.143    2.168    0.218    0.229    0.231
=========================  =======  =======  =======  =======  =======  =======

By threshold voltage, leakage at SS idle and cells, with the tiles summed:

======  =========  ===========  ========  ==========
Vt      tile mW    tile cells   top mW    top cells
======  =========  ===========  ========  ==========
RVT     0.546      291,760      0.069     30,310
LVT     0.852      68,080       0.125     6,395
SLVT    0.256      3,312        0.320     2,341
======  =========  ===========  ========  ==========

At full load every tile draws 2.86 to 2.96 mW at SS. At partial load the two
tiles with jets draw 1.98 and 1.99 mW and the six with empty jets 0.353 mW
each, against 0.263 mW at idle. Against release 1.4 the clock tree draws
0.46 mW less at full load and 0.24 mW less at idle, and leakage is 0.17 mW
higher at idle, mostly in the top's SLVT cells (run record Release 1.5).
A tile runs its core clock only while it has a
jet to work on, and its port gates only while a port request or flag is set.
Idle power is mostly leakage and the clock that still runs: the branch of each
tile to its root gate, its port gate and the SRAM's gates, with the delay
buffers that balance it against the gated trees, and the top's feeder
registers.

Leakage
-------

Synthesis maps to RVT wherever the clock leaves room, because it prices the
leakiest twin of a cell at twice its area. After routing, the recovery stage
(``flow/recover.tcl``) moves cells with setup slack at SS above a margin from
SLVT to LVT and then from LVT to RVT. It works in groups with one timing update
each, and then one cell at a time for the cells that a group left. A move is
taken back when the cell's own slack falls below the margin, or a flip-flop's
hold slack below 8 ps at FF. The margin is 15 ps in the tile and 17 ps at the
top, derived in the specification (Power) from the slack
each level keeps at sign-off. The stage times the wires as sign-off extracts
them. The twins share footprint and pins, so the
routing stands. A cell whose output carries a clock keeps its cell, so the
clock trees keep one threshold voltage and their balance. The routed repair
then mends the few paths whose clock arrival moved with the load of a swapped
flip-flop. The stage takes about a minute a level and reports its
swaps and the leakage before and after in ``build/LEVEL/reports``.

Method
------

The netlists run without cell delays, so glitch power is not counted. A
combinational cell counts to the unit of the registers its output reaches
first, and a clock buffer to the unit of the gates and registers it drives.
The threshold voltage of a cell is read from its name, and a cell whose name
gives none fails the check. The check (``scripts/power_report.py``) fails when
the three windows differ in length, when a load's counted events, jets and
constituents differ from its name, when the netlist run's window differs from
the RTL run's, when the units or the threshold voltages do not add up to the
total, or when a ratio at SS misses its target and ``signoff/pending`` does
not list it. Sign-off's own power figure is taken at TT from the back-to-back
``workload`` run, one event every 274 cycles, and is not one of these loads.
