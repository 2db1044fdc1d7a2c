Runs 27 and 28: power at the specified loads
============================================

The power check used to take full load from the back-to-back workload run,
which starts an event every 274 cycles, while partial load started one every
630. The macro never sees more than one event every 630 cycles, so the ratios
rested on a full load that does not occur. The testbench now sends all three
loads at one event every 630 cycles from the same cycle after configuration,
and the check takes a window of six periods (3,780 cycles) after two periods of
warm-up, with no drain. Both runs are at TT on the routed netlists with their
extracted parasitics.

Run 27: the frozen RTL
----------------------

Run 27 measured the layouts of commit 6470114 (RTL frozen at b715ae5) with the
new testbench and check:

::

  load         from ns  cells mW  SRAMs mW*  total mW
  full          4853.0    33.822      2.091    35.914
  partial       4853.0    17.604      1.224    18.828
  idle          4853.0     4.635      1.031     5.666
  FAIL  partial: standard cells at 52.0% of full load, at most 35%
  pass  idle: standard cells at 13.7% of full load, at most 15%

The breakdown showed where partial load went. Tiles 2 to 7, which receive
empty jets, drew 1.70 mW each against 0.34 mW idle, and their tests and
control units drew almost as much as at full load. Their clock gate
enables, read from the RTL run's activity, told why: each tile's root gate was
open 32.6% of the time whether its jet was empty or not. A tile's ``busy``
counted ``res_valid``, so a tile kept its core clock running until the
collector took its result. The collector takes results in jet order, after the
two loaded tiles have finished, so the six idle tiles ran their whole core,
tests pipeline included, for as long as the loaded ones.

Run 28: the core clock stops while a result waits
-------------------------------------------------

``busy`` no longer counts ``res_valid``. The acknowledge, which the tile
registers on its free-running clock, opens the root gate for the one edge that
clears ``res_valid``. This is a change to the frozen RTL (commit 54ae130, for
design review item L1). The root gate's mean duty at partial load fell from
0.323 to 0.098, and every bench run still passes. Run 28 is on the layouts of
runs 29 to 31:

==========================  ==========  ==========
figure (standard cells)     run 27      run 28
==========================  ==========  ==========
full load (mW)              33.82       34.50
partial load (mW)           17.60       9.52
idle (mW)                   4.64        3.70
partial / full              52.0%       27.6%
idle / full                 13.7%       10.7%
tile with an empty jet      1.700 mW    0.393 mW
==========================  ==========  ==========

==========================  ======  ========  =====  ======  ========  =====
mW                          run 27                   run 28
--------------------------  -----------------------  -----------------------
unit or category            full    partial   idle   full    partial   idle
==========================  ======  ========  =====  ======  ========  =====
tile PEs                    8.020   2.822     0.332  8.416   1.588     0.345
tile min tree               0.680   0.171     0.060  0.719   0.160     0.066
tile merge                  7.560   2.077     0.160  8.009   1.565     0.167
tile tests                  8.391   6.120     0.135  9.319   2.186     0.140
tile control                4.053   2.189     0.195  3.909   0.951     0.182
tile SRAM and ports         1.852   1.798     1.783  1.249   1.204     1.192
tile configuration          0.384   0.285     0.012  0.347   0.091     0.013
top feeders                 1.667   1.104     0.983  1.461   0.888     0.764
top input                   0.667   0.501     0.459  0.639   0.470     0.427
top collector               0.274   0.263     0.240  0.163   0.155     0.133
top configuration           0.120   0.120     0.120  0.122   0.122     0.122
top ring, resets, other     0.156   0.155     0.155  0.145   0.144     0.143
clock tree                  13.383  9.108     3.150  14.053  4.664     2.215
registers                   14.610  6.756     0.450  14.573  3.121     0.449
logic                       4.788   0.704     0.000  4.840   0.706     0.000
leakage                     1.041   1.036     1.035  1.035   1.033     1.030
==========================  ======  ========  =====  ======  ========  =====

Tile units are summed over the eight tiles. The SRAMs (2.09, 1.22 and 1.03 mW)
rest on their typical-only view and are estimates.

What is left of idle power is mostly clock: the free-running branch of each
tile (its port registers, the SRAM's two gates and the root gate, about
1.1 mW over eight tiles) and the top's ungated stream and feeder registers.
The tile's ports draw less at idle in run 28 (1.19 against 1.78 mW over eight
tiles). The RTL change does not touch that branch, and the two layouts differ
in outline and clock tree. The difference was not traced further.
