Runs 14 and 15: the tile from placement to GDS
==============================================

The tile's stages after placement are the clock tree (``flow/cts.tcl``),
global routing with repair (``flow/grt.tcl``), detailed routing with a repair
on extracted wires (``flow/route.tcl``), fill and extraction
(``flow/final.tcl``), the GDS (``flow/gds.py``) and the views
(``flow/views.tcl``). Every stage after placement repairs and reports both
corners, SS and FF, with the SRAM's typical view under its own 10% derate.

Run 14 took the 16-slot tile through routing and fill. The fill first
stopped at the placement check, because 108 fixed end caps (the first of them
``PHY_EDGE_ROW_1_1_Right_0``) lay under a placement blockage (Log excerpts,
Run 14). The end caps
beside the SRAM lie under the partial blockage that keeps room for the SRAM's
hold buffers. The blockages only serve placement and repair,
so the fill stage now removes them before it fills every row. The run then
ended with no router violation, SS setup slack of +24.5 ps and FF hold slack
of +7.3 ps on extracted wires.

Run 15 is the 11-slot tile with the outline derived again
(119.232 x 84.240 um) and a repair on extracted wires after detailed routing.
It is also the result of a rebuild of every stage from a clean copy of the
work tree.

==========================  ==========  ==========  ==========  ==========
figure                      clock tree  global      detailed    final
                                        route       route
==========================  ==========  ==========  ==========  ==========
setup WNS at SS (ps)        +19.5       +16.8       +15.3       +15.3
setup TNS at SS (ps)        0           0           0           0
hold at SS (ps)             +21.1       +21.8       +25.0       +25.0
setup WNS at FF (ps)        +175.4      +175.4      +172.4      +172.4
hold at FF (ps)             +8.0        +7.9        +9.1        +9.1
overflow (gcell edges)      --          0           --          --
router violations           --          --          0           0
antenna violations          --          0           0           --
cell area (um2)             6,987       7,014       7,056       7,056
==========================  ==========  ==========  ==========  ==========

The clock tree and global route figures are estimates (placement and global
routes), the last two come from the flow's own extraction of the routed
wires. The global router
stops on any overflow that it cannot clear, so a written ``grt.odb`` has none.
Its tightest spot was 94% of what detailed routing can fill. The kit's
technology LEF has no antenna rules, so the antenna check has nothing to find
on ASAP7.

Clock tree at the end (latency midway between early and late arrival, at the
7,480 register clock pins, the SRAM's two included):

======  =========  =========  =========  ==========
corner  min (ps)   mean (ps)  max (ps)   spread (ps)
======  =========  =========  =========  ==========
SS      242.8      251.6      264.6      21.8
FF      139.4      146.6      157.4      18.0
======  =========  =========  =========  ==========

The timer's own skew report for the tile reads 258.5 ps at SS. That figure is
the enable check of the root clock gate, which stands near the clock pin
ahead of every register, and not a skew between registers.

Both scan chains were traced on the final DEF with ``scripts/check_scan.py``
(3,739 and 3,740 flip-flops, every one on ``clk``), so the tree, the hold
buffers and the repairs left them whole.

The GDS (``build/dtf_tile/final.gds``) was streamed with the kit's layer map.
The SRAM stays an empty cell, as the kit has no layout for it, and pins stay
on the kit's pin datatype (251), which sign-off reads as metal.

Not checked here: sign-off's own extraction and timing (see run 20), the
GDS against the database, and the tile in flat timing at the top.
