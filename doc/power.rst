Rainy-DTF power
===============

The macro's power is measured on the routed netlists of both levels with
their extracted parasitics, at the typical corner (TT, 0.7 V, 25 C), from the
switching activity of the main testbench. The figures below come from
``make checks`` in the sign-off run on a clean checkout of commit c3325b8
(run 34 in the run records). The standard cells are given apart from the
SRAMs, whose figures rest on a typical-only model and are estimates.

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
``tests/cases``. The activity is taken from the routed netlists running the
same runs in the simulator, and every cell pin of both levels receives it.

Results
-------

=========  ================  =====================  ==============  ==========
load       standard cells    share of full load     SRAMs           total
=========  ================  =====================  ==============  ==========
full       35.06 mW          100%                   2.09 mW (est.)  37.15 mW
partial    9.57 mW           27.3% (at most 35%)    1.22 mW (est.)  10.79 mW
idle       3.59 mW           10.2% (at most 15%)    1.03 mW (est.)  4.62 mW
=========  ================  =====================  ==============  ==========

By unit, with the tile's units summed over its eight instances:

=========================  =======  =======  =======
standard cells, mW         full     partial  idle
=========================  =======  =======  =======
tile PEs                   7.910    1.458    0.325
tile min tree              0.737    0.160    0.062
tile merge unit            8.098    1.570    0.149
tile tests                 10.114   2.362    0.138
tile control               4.042    0.976    0.177
tile SRAM interface        0.958    0.912    0.901
tile configuration         0.445    0.113    0.013
top feeders                1.607    1.044    0.922
top input unit             0.679    0.510    0.468
top collector              0.173    0.165    0.143
top configuration          0.134    0.134    0.133
top ring                   0.008    0.008    0.008
top resets                 0.013    0.013    0.013
top clock to the tiles     0.140    0.139    0.138
=========================  =======  =======  =======

By kind:

=========================  =======  =======  =======
standard cells, mW         full     partial  idle
=========================  =======  =======  =======
clock tree and gates       14.642   4.736    2.140
registers                  14.576   3.121    0.449
logic                      4.842    0.705    0.000
leakage                    0.998    1.002    1.001
=========================  =======  =======  =======

At full load every tile draws 3.98 to 4.11 mW. At partial load the two tiles
with jets draw 2.70 and 2.72 mW and the six with empty jets 0.356 mW each,
against 0.221 mW at idle. A tile runs its core clock only while it has a jet to
work on. Idle power is mostly the free-running clock: the branch of each tile
that clocks its port registers, its root gate and the SRAM's gates, and the
top's stream and feeder registers that take the stream every cycle.

Method
------

The netlists run without cell delays, so glitch power is not counted. A
combinational cell counts to the unit of the registers its output reaches
first, and a clock buffer to the unit of the gates and registers it drives.
The check (``scripts/power_report.py``) fails when the three windows differ in
length, when a load's counted events, jets and constituents differ from its
name, when the netlist run's window differs from the RTL run's, or when the
units do not add up to the total. Sign-off's own power figure (50.9 mW for the
macro) is taken from the back-to-back ``workload`` run, one event every 274
cycles, and is not one of these loads.
