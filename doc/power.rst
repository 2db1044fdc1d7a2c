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
full       27.16 mW        100%             31.79 mW        100%
partial    8.24 mW         30.3% (max 35%)  7.92 mW         24.9%
idle       3.80 mW         14.0% (max 15%)  2.32 mW         7.3%
=========  ==============  ===============  ==============  ==============

The SRAMs add 2.09, 1.22 and 1.03 mW (estimates) at full, partial and idle
load, at both corners. Leakage is 2.01 to 2.10 mW at SS and 0.21 to 0.22 mW at TT.
The figures are those of run 73, on the layouts of ef8387e; release 1.2 read
28.49 mW, 30.4% and 14.0% at SS.

By unit, with the tile's units summed over its eight instances:

=========================  =======  =======  =======  =======  =======  =======
standard cells, mW         SS full  SS part  SS idle  TT full  TT part  TT idle
=========================  =======  =======  =======  =======  =======  =======
tile PEs                   7.698    1.929    0.798    8.662    1.479    0.078
tile min tree              0.575    0.196    0.139    0.557    0.090    0.018
tile merge unit            6.145    1.326    0.288    7.358    1.320    0.028
tile tests                 6.628    1.731    0.326    8.156    1.845    0.032
tile control               2.933    0.773    0.206    3.555    0.833    0.122
tile SRAM interface        0.633    0.601    0.592    0.758    0.716    0.704
tile configuration         0.448    0.125    0.029    0.533    0.124    0.002
top feeders                1.196    0.819    0.736    1.155    0.662    0.556
top input unit             0.409    0.253    0.213    0.479    0.280    0.229
top collector              0.240    0.234    0.219    0.278    0.269    0.249
top configuration          0.127    0.127    0.127    0.149    0.149    0.149
top ring                   0.011    0.011    0.011    0.006    0.006    0.006
top resets                 0.031    0.031    0.031    0.038    0.038    0.038
top clock to the tiles     0.085    0.085    0.085    0.105    0.104    0.104
=========================  =======  =======  =======  =======  =======  =======

By kind:

=========================  =======  =======  =======  =======  =======  =======
standard cells, mW         SS full  SS part  SS idle  TT full  TT part  TT idle
=========================  =======  =======  =======  =======  =======  =======
clock tree and gates       10.495   3.376    1.509    13.137   4.199    1.858
registers                  11.082   2.258    0.192    14.038   2.858    0.242
logic                      3.568    0.518    0.000    4.402    0.641    0.000
leakage                    2.014    2.088    2.100    0.212    0.217    0.217
=========================  =======  =======  =======  =======  =======  =======

By threshold voltage, leakage at SS idle and cells, with the tiles summed:

=========  ==========  =========  ==========  =========
Vt         tile mW     tile cells top mW      top cells
=========  ==========  =========  ==========  =========
RVT        0.536       289,848    0.067       29,153
LVT        0.909       65,360     0.150       8,297
SLVT       0.269       4,224      0.169       1,293
=========  ==========  =========  ==========  =========

At full load every tile draws 3.08 to 3.18 mW at SS. At partial load the two
tiles with jets draw 2.14 and 2.15 mW and the six with empty jets 0.397 mW
each, against 0.297 mW at idle. Against release 1.2 the clock tree draws
0.85 mW less at full load and 0.23 mW more at idle: the tiles' larger gates
drop a level of buffers, while at the top the input unit's and the collector's
gates, which run at idle, are larger, and their units draw 0.12 and 0.10 mW
more there. A tile runs its core clock only while it has a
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
