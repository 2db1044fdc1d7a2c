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
clean checkout of the release commit (run 42 in the run records). The standard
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
full       27.97 mW        100%             32.80 mW        100%
partial    8.24 mW         29.5% (max 35%)  7.88 mW         24.0%
idle       3.59 mW         12.8% (max 15%)  2.00 mW         6.1%
=========  ==============  ===============  ==============  ==============

The SRAMs add 2.09, 1.22 and 1.03 mW (estimates) at full, partial and idle
load, at both corners. Leakage is 2.07 to 2.16 mW at SS and 0.23 mW at TT.

By unit, with the tile's units summed over its eight instances:

=========================  =======  =======  =======  =======  =======  =======
standard cells, mW         SS full  SS part  SS idle  TT full  TT part  TT idle
=========================  =======  =======  =======  =======  =======  =======
tile PEs                   6.636    1.677    0.792    7.334    1.174    0.081
tile min tree              0.725    0.261    0.181    0.690    0.124    0.026
tile merge unit            6.503    1.440    0.330    7.766    1.418    0.034
tile tests                 8.214    2.124    0.377    10.125   2.288    0.038
tile control               3.163    0.809    0.192    3.875    0.898    0.119
tile SRAM interface        0.562    0.528    0.519    0.683    0.638    0.625
tile configuration         0.316    0.090    0.021    0.374    0.088    0.002
top feeders                1.258    0.881    0.799    1.285    0.789    0.684
top input unit             0.296    0.141    0.101    0.347    0.149    0.098
top collector              0.103    0.098    0.083    0.101    0.093    0.072
top configuration          0.077    0.076    0.076    0.085    0.085    0.085
top ring                   0.006    0.006    0.006    0.004    0.004    0.004
top resets                 0.009    0.009    0.009    0.012    0.012    0.012
top clock to the tiles     0.099    0.099    0.099    0.123    0.122    0.122
=========================  =======  =======  =======  =======  =======  =======

By kind:

=========================  =======  =======  =======  =======  =======  =======
standard cells, mW         SS full  SS part  SS idle  TT full  TT part  TT idle
=========================  =======  =======  =======  =======  =======  =======
clock tree and gates       11.122   3.297    1.232    14.022   4.135    1.528
registers                  11.098   2.259    0.191    14.058   2.861    0.242
logic                      3.672    0.534    0.000    4.497    0.655    0.000
leakage                    2.073    2.149    2.163    0.227    0.231    0.232
=========================  =======  =======  =======  =======  =======  =======

By threshold voltage, leakage at SS idle and cells, with the tiles summed:

=========  ==========  =========  ==========  =========
Vt         tile mW     tile cells top mW      top cells
=========  ==========  =========  ==========  =========
RVT        0.566       293,136    0.071       30,322
LVT        0.819       67,176     0.120       6,381
SLVT       0.437       6,712      0.152       1,106
=========  ==========  =========  ==========  =========

At full load every tile draws 3.21 to 3.32 mW at SS. At partial load the two
tiles with jets draw 2.23 and 2.24 mW and the six with empty jets 0.409 mW
each, against 0.302 mW at idle. A tile runs its core clock only while it has a
jet to work on, and its port gates only while a port request or flag is set.
Idle power is mostly leakage and the clock that still runs: the branch of each
tile to its root gate, its port gate and the SRAM's gates, with the delay
buffers that balance it against the gated trees, and the top's feeder
registers.

Leakage
-------

Synthesis maps to RVT wherever the clock leaves room, because it prices the
leakiest twin of a cell at twice its area. After routing, the recovery stage
(``flow/recover.tcl``) moves cells with setup slack above 15 ps at SS from SLVT
to LVT and then from LVT to RVT. It works in groups with one timing update
each, and then one cell at a time for the cells that a group left. A move is
taken back when the cell's own slack falls below 15 ps at SS, or a flip-flop's
hold slack below 8 ps at FF. The twins share footprint and pins, so the
routing stands. Clock buffers and clock gates keep their cells. The routed
repair then mends the few paths whose clock arrival moved with the load of a
swapped flip-flop. The stage takes about a minute a level and reports its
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
