Runs 16 to 19: the top from placement to GDS
============================================

The top runs the same stages as the tile, with the tiles' views read at each
corner. Its clock tree is built with the tiles as sinks whose own insertion
delay comes from their views (about 250 ps at SS), so the tree reaches the tile
pins that much before the top's own registers. All four runs are on the
11-slot RTL.

Run 16: the crossing's bound on ``scan_en``
-------------------------------------------

The first run, on a strip of 13.5 um (the top's cells at 62%), lost 297 ps at
the clock tree on one path and did not close detailed routing:

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_ring.committed[70]$_DFF_P_ (rising edge-triggered flip-flop clocked by ring_clk)
  Path Group: path delay
                      290.0  758.0 v input external delay
                      712.7  712.7   max_delay
                             -297.1   slack (VIOLATED)

The detailed router stopped with 1,270 violations.

``scan_en`` reaches the ring's scan flip-flops, and the crossing's
``set_max_delay 712.7`` from ``clk`` to ``ring_clk`` took precedence over the
flow's four-cycle multicycle path. Once the tree is built, the port's delay
counts from a register's clock arrival (468 ps), which the bound then charges
against a single period. Repair spent its effort on that path, most of all
around the ring's pins. The flow now gives ``scan_en`` a bound of four core
periods of its own towards ``ring_clk`` (``flow/constraints.tcl``). The
sign-off modes hold ``scan_en`` constant and never see this path.

Of the 1,256 router markers that the report lists, 1,059 lay in the strip
between x = 250 and 300 um, around the ring's and the scan ports' pins.

Run 17: the tree on global routes
---------------------------------

With the bound in place the tree met timing (+11.6 ps at SS), but global
routing lost it again:

==========================  ============  ============
figure at SS                clock tree    global route
==========================  ============  ============
setup WNS (ps)              +11.6         -110.6
setup TNS (ps)              0             -8,893
top registers, mean (ps)    481.2         557.4
tile clock pins, mean (ps)  234.9         270.6
hold at FF (ps)             +8.0          -9.7
==========================  ============  ============

The routed clock wires were slower than the tree's estimate, the long ones
across the strip most of all, so the top's registers fell 40 ps behind the
tiles' flip-flops. The worst path went from the first configuration stage to
tile 1's ``cfg_data``. The router also reported 4.3% of the die above the
tracks that detailed routing can fill, all of it in the strip. The run was
stopped at global routing.

Run 18: a taller strip, and the tree evened out on global routes
----------------------------------------------------------------

Two changes went in together:

- The top's outline is derived at 50% utilization, which makes the strip
  16.2 um tall, as tall as it was for the 16-slot tile. The stream crosses the
  strip on its horizontal layers however small the top's logic is.
- The clock tree is evened out again on the global routes, before timing
  repair (``flow/grt.tcl``).

=============================  ==========  ==========
figure                         run 17      run 18
=============================  ==========  ==========
strip height (um)              13.5        16.2
setup WNS at SS, global route  -110.6      -14.4
setup TNS at SS, global route  -8,893      -30.3
hold at FF, global route       -9.7        +9.4
die above 100% of tracks       4.3%        1.9%
router violations              --          0
detailed route stage (s)       --          21
setup WNS at SS, final         --          -11.9
hold at FF, final              --          -0.4
=============================  ==========  ==========

The two changes were not tried apart, so their shares are not known.

Run 19: repair on extracted wires
---------------------------------

Detailed routing now ends with a timing repair on the extracted wires, which
routes again and keeps only rounds that gain. This run is a rebuild of every
stage of both levels from a clean copy of the work tree, on the tile of
run 15. The first extraction of the routed top read -18.7 ps of setup slack
(TNS -180.6 ps) and +8.9 ps of hold. Two rounds of repair were kept, the first
at +9.5 ps and the second at +11.0 ps of setup, both with +11.0 ps of hold.

==========================  ==========  ==========  ==========  ==========
figure                      clock tree  global      detailed    final
                                        route       route
==========================  ==========  ==========  ==========  ==========
setup WNS at SS (ps)        +16.7       -32.0       +11.0       +11.0
setup TNS at SS (ps)        0           -3,249      0           0
hold at SS (ps)             +22.1       +27.3       +28.4       +28.4
setup WNS at FF (ps)        +178.3      +156.6      +169.7      +169.7
hold at FF (ps)             +8.0        +8.5        +11.0       +11.0
overflow (gcell edges)      --          0           --          --
router violations           --          --          0           0
antenna violations          --          0           0           --
cell area with tiles (um2)  85,023      85,835      85,870      85,870
==========================  ==========  ==========  ==========  ==========

At global routing the first configuration stage to tile 1 still missed by
32 ps, and only the repair on routed wires closed it. That path runs from the
configuration copy near the ring's pins (x = 275 um) to the west column, and
it has the least margin of the top.

Clock latencies at the end, midway between early and late arrival:

=========  ======  ===================  ===================  ======================
clock      corner  top registers (ps)   tile clock pins      tile flip-flops, with
                   min, mean, max       (ps), mean           the views' insertion
=========  ======  ===================  ===================  ======================
clk        SS      417.1, 430.8, 440.8  191.7                443.3
clk        FF      253.2, 260.2, 269.0  119.3                265.9
ring_clk   SS      185.3, 188.5, 193.5  --                   --
ring_clk   FF      113.3, 114.7, 118.9  --                   --
=========  ======  ===================  ===================  ======================

The tiles' flip-flops are clocked 12.5 ps (SS) and 5.7 ps (FF) after the
mean of the top's registers, counting the mean insertion of the tile's views.

The four chains of the top and the 16 that pass through the tiles were traced
on the final DEF with ``scripts/check_scan.py``. The whole flow, both levels
from synthesis to GDS and views, took 2 min 45 s on 8 threads.

Not checked here: flat timing of the top with the tiles' netlists and wires,
which would show the balance above directly.
