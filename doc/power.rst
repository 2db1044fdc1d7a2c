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
clean checkout of the release commit (run 89 in the run records). The standard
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
full       25.73 mW        100%             30.13 mW        100%
partial    7.82 mW         30.4% (max 35%)  7.50 mW         24.9%
idle       3.65 mW         14.2% (max 15%)  2.24 mW         7.4%
=========  ==============  ===============  ==============  ==============

The SRAMs add 2.09, 1.22 and 1.03 mW (estimates) at full, partial and idle
load, at both corners. Leakage is 1.91 to 2.00 mW at SS and 0.20 to 0.21 mW at TT.
The figures are those of run 89, on the layouts of 5eb4a3b; release 1.3 read
27.15 mW, 30.3% and 14.0% at SS on the same bench (run 81).

By unit, with the tile's units summed over its eight instances:

=========================  =======  =======  =======  =======  =======  =======
standard cells, mW         SS full  SS part  SS idle  TT full  TT part  TT idle
=========================  =======  =======  =======  =======  =======  =======
tile PEs                   6.337    1.560    0.700    7.068    1.129    0.067
tile min tree              0.548    0.175    0.119    0.540    0.084    0.015
tile merge unit            6.319    1.365    0.288    7.605    1.376    0.027
tile tests                 6.440    1.698    0.337    7.896    1.789    0.034
tile control               2.863    0.751    0.198    3.472    0.813    0.119
tile SRAM interface        0.602    0.571    0.563    0.721    0.681    0.669
tile configuration         0.426    0.118    0.027    0.507    0.118    0.002
tile other (spare cells)   0.092    0.022    0.004    0.111    0.023    0.000
top feeders                1.314    0.926    0.840    1.280    0.770    0.661
top input unit             0.425    0.267    0.226    0.506    0.305    0.254
top collector              0.165    0.160    0.146    0.189    0.181    0.161
top configuration          0.098    0.098    0.098    0.115    0.114    0.114
top ring                   0.010    0.010    0.010    0.005    0.005    0.005
top resets                 0.010    0.010    0.010    0.012    0.012    0.012
top clock to the tiles     0.085    0.084    0.084    0.104    0.103    0.102
=========================  =======  =======  =======  =======  =======  =======

By kind:

=========================  =======  =======  =======  =======  =======  =======
standard cells, mW         SS full  SS part  SS idle  TT full  TT part  TT idle
=========================  =======  =======  =======  =======  =======  =======
clock tree and gates       9.142    3.044    1.459    11.446   3.784    1.795
registers                  11.169   2.275    0.191    14.147   2.881    0.242
logic                      3.518    0.512    0.000    4.341    0.632    0.000
leakage                    1.905    1.985    2.000    0.197    0.205    0.206
=========================  =======  =======  =======  =======  =======  =======

By threshold voltage, leakage at SS idle and cells, with the tiles summed:

=========  ==========  =========  ==========  =========
Vt         tile mW     tile cells top mW      top cells
=========  ==========  =========  ==========  =========
RVT        0.524       287,720    0.070       30,602
LVT        0.858       69,592     0.140       6,901
SLVT       0.220       3,080      0.188       1,383
=========  ==========  =========  ==========  =========

At full load every tile draws 2.90 to 3.00 mW at SS. At partial load the two
tiles with jets draw 2.01 and 2.02 mW and the six with empty jets 0.371 mW
each, against 0.280 mW at idle. Against release 1.3 the clock tree draws
1.34 mW less at full load and 0.04 mW less at idle. The tile's global-route
stage left 26 of its clock buffers at BUFx16f where release 1.3 kept 122, and
its recovery ended with enough hold that the routed repair did not run (run
record Release 1.4). Full load fell by 5.2%, outside the 1% that release 1.4
allowed it to move, and idle by 0.14 mW, so the idle share rose by 0.2 points.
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
