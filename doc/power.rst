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
clean checkout of the release commit (run 46 in the run records). The standard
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
full       28.49 mW        100%             33.01 mW        100%
partial    8.66 mW         30.4% (max 35%)  8.00 mW         24.2%
idle       3.98 mW         14.0% (max 15%)  2.10 mW         6.4%
=========  ==============  ===============  ==============  ==============

The SRAMs add 2.09, 1.22 and 1.03 mW (estimates) at full, partial and idle
load, at both corners. Leakage is 2.38 to 2.51 mW at SS and 0.27 to 0.28 mW at TT.

By unit, with the tile's units summed over its eight instances:

=========================  =======  =======  =======  =======  =======  =======
standard cells, mW         SS full  SS part  SS idle  TT full  TT part  TT idle
=========================  =======  =======  =======  =======  =======  =======
tile PEs                   6.671    1.714    0.830    7.330    1.176    0.084
tile min tree              0.726    0.262    0.182    0.691    0.124    0.026
tile merge unit            6.516    1.447    0.335    7.771    1.420    0.034
tile tests                 8.327    2.171    0.405    10.196   2.306    0.041
tile control               3.227    0.846    0.220    3.902    0.907    0.122
tile SRAM interface        0.594    0.560    0.551    0.707    0.662    0.650
tile configuration         0.327    0.099    0.030    0.377    0.090    0.003
top feeders                1.440    1.059    0.977    1.291    0.783    0.675
top input unit             0.286    0.132    0.092    0.326    0.128    0.077
top collector              0.134    0.129    0.115    0.135    0.127    0.105
top configuration          0.106    0.106    0.106    0.118    0.118    0.118
top ring                   0.012    0.012    0.012    0.008    0.008    0.008
top resets                 0.016    0.016    0.016    0.019    0.019    0.019
top clock to the tiles     0.110    0.110    0.110    0.136    0.136    0.136
=========================  =======  =======  =======  =======  =======  =======

By kind:

=========================  =======  =======  =======  =======  =======  =======
standard cells, mW         SS full  SS part  SS idle  TT full  TT part  TT idle
=========================  =======  =======  =======  =======  =======  =======
clock tree and gates       11.347   3.384    1.282    14.201   4.214    1.578
registers                  11.098   2.259    0.191    14.057   2.861    0.242
logic                      3.668    0.533    0.000    4.482    0.652    0.000
leakage                    2.379    2.485    2.507    0.266    0.276    0.277
=========================  =======  =======  =======  =======  =======  =======

By threshold voltage, leakage at SS idle and cells, with the tiles summed:

=========  ==========  =========  ==========  =========
Vt         tile mW     tile cells top mW      top cells
=========  ==========  =========  ==========  =========
RVT        0.530       285,480    0.061       26,265
LVT        0.985       70,712     0.161       8,915
SLVT       0.418       6,368      0.352       2,527
=========  ==========  =========  ==========  =========

At full load every tile draws 3.24 to 3.35 mW at SS. At partial load the two
tiles with jets draw 2.26 and 2.27 mW and the six with empty jets 0.427 mW
each, against 0.319 mW at idle. A tile runs its core clock only while it has a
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
hold slack below 8 ps at FF. The margin is 15 ps in the tile and 30 ps at the
top. At the top the layout's timer reads the long clock paths to the feeders'
registers up to 17 ps earlier than sign-off, and the feeders' paths into the
tiles' write ports are the top's latest. The twins share footprint and pins, so the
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
