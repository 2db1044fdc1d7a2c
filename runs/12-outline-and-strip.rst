Runs 29 to 31: the strip at 62% and the tile's aspect from it
=============================================================

With the RTL frozen the outline joined the limits: at most 98,000 um2 for the
macro and 10,050 um2 for the tile. The die of run 19 (506.304 x 196.128 um,
99,300 um2, 2.58:1) missed the first. Its strip had been sized at 50% of its
region (16.2 um) after the first top route at 62% (run 16) left 1,270 router
violations. That run was not a test of a 62% strip. It missed setup by
363 ps, because the crossing's bound on ``scan_en`` drew repair to the ring's
pins, and 1,059 of its 1,256 markers lay around those pins. The bound was
mended in run 17, and the strip was never tried at 62% again.

Outline
-------

The tile's aspect had been derived with a planned strip of 20 um, so a shorter
strip left the die too wide. ``flow/outline.py`` now derives it from a planned
13.5 um strip (62% of the region) and takes, among the grid widths near the
ideal one, the smallest outline that holds the core at 68% and keeps the die
within 2% of 2.5:1.

==========================  ======================  ======================
figure                      runs 19 to 26           runs 29 to 31
==========================  ======================  ======================
tile outline (um)           119.232 x 84.240        115.776 x 86.400
tile area (um2)             10,044                  10,003
strip, at utilization       16.20 um at 50%         14.04 um at 62%
die (um)                    506.304 x 196.128       492.480 x 198.288
die area (um2)              99,300                  97,653
ratio                       2.58 : 1                2.48 : 1
==========================  ======================  ======================

The strip came out at 14.04 um rather than 13.5, as the top's synthesized
area at 62% rounds up to the row grid. The die stays within its ratio and its
area goal.

Run 29: the tile at the new outline
-----------------------------------

The tile, with the RTL change of run 28, reached GDS with setup +18.4 ps at SS
and hold +9.6 ps at FF in the flow's own timing, no router violations, and a
design area of 7,070 um2 (74% of the core, taps and repair included).

Run 30: global route of the 62% strip
-------------------------------------

The first global route after the tree ended with no overflow after four extra
iterations, and so did the one after repair, after seven. Usage in the strip
(``make congestion-top``, placement guides):

::

  region 1.08 1.08 491.40 14.04 um, gcell 0.570 um
  layer  direction   tracks   wire_um   capacity_um  usage
  M2     horizontal     288      36574       141212   25.9%
  M3     vertical     13620      25217       176515   14.3%
  M4     horizontal     270      60688       132386   45.8%
  M5     vertical     10215       7241       132386    5.5%
  M6     horizontal     202      35729        99045   36.1%
  M7     vertical      7661       1965        99287    2.0%

The router rated its tightest spot at 121% of what detailed routing can fill,
at (378.5, 6.8) um under column 3, with 3.2% of the die above 100%. Of the
horizontal wire in the strip, only 44 nets run further than 100 um. At
placement the longest are the feeders' gated buffer clocks (710 to 850 um each,
before the tree is built), the ring's three gated clocks and the input and
collector stage clocks. The stream's fields, the result chain and the
configuration broadcast are pipelined per column, so the rest of the strip's
demand is local to each feeder. Setup was +11.7 ps at SS and hold +3.5 ps at
FF.

Run 31: the top to GDS
----------------------

The detailed router finished with no violations. Setup +12.6 ps at SS and hold
+8.2 ps at FF in the flow's own timing, against +11.0 and +11.0 ps at 50%
(run 19). ``runs/rainy_dtf_strip.png`` shows the strip with its cells coloured
by unit: feeders red, input unit green, collector blue, configuration orange,
ring purple, reset synchronizers cyan and clock buffers black. Repair and
buffer cells take the unit of most of their neighbours.

No second or third attempt was needed.
