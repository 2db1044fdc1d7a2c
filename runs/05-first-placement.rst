Runs 5 to 11: placement of both levels
======================================

Both levels were placed at 712.7 ps with scan flip-flops, clock gates, 5%
derates and 25 ps of uncertainty, after a timing-driven global placement,
design repair and a setup repair on estimated wires. Runs 7 and 8 repeat 5 and
6 after the RTL was updated and every input got a driving cell. Runs 10 and 11
are a clean rebuild of every stage from synthesis on the current RTL (the tile
at 47,415 cells, the top at 31,115).

=========================  ==============  ==============  ==============  ==============
figure                     tile, run 5     tile, run 10    top, run 6      top, run 11
=========================  ==============  ==============  ==============  ==============
WNS at SS (ps)             +20.3           +28.0           +42.0           +46.9
TNS (ps)                   0               0               0               0
worst hold at SS (ps)      +7.2            +9.0            +10.9           +11.0
utilization                70% (core)      69.2% (core)    68.8% (strip)   69.4% (strip)
SLVT share of cells        --              12.9%           --              17.5%
=========================  ==============  ==============  ==============  ==============

Worst path of each unit in runs 10 and 11 (stages are the cells between the
launching flip-flop and the endpoint):

==========  =====  ======  =============================================================================
unit        slack  stages  start to end
==========  =====  ======  =============================================================================
tests       28.0   19      ``control.second_q[0]`` to ``tests.q_sum[23]``
distance    28.8   23      ``elements[8].element.distance_multiplier.save_sum[3]`` to ``elements[8].element.product_6[26]``
control     31.9   23      ``control.square_multiplier.save_sum[4]`` to ``control.square_multiplier.product[27]``
min tree    34.7   19      ``control.tree_select_neighbour`` to ``tree.group_distance[0][2]``
merge       39.0   23      ``merge.pt_multiplier.save_sum[5]`` to ``merge.pt_multiplier.product[27]``
feeder      46.9   19      ``u_input.g_stage[1].lane1_q[3]`` to ``g_feeder[2].u_feeder.entry[552]``
ring        117.4  8       ``scan_en`` to ``u_ring.shadow[54]`` (a flow-only path)
==========  =====  ======  =============================================================================

The longest logic is the final adder of each multiplier, from the carry-save
pair to the registered product: 23 stages in the distance pipeline, the
control's square and the merge unit's pT product, three more than the plan's
20 a cycle. Each still meets with 29 to 39 ps to spare. The min tree's stage
takes 19, with its select from the control. No path misses, so nothing is
reported against the RTL. In run 5, before the RTL update, the merge unit's
worst path was its phi divider (20 stages from ``remainder_carry[8]`` to
``quotient[9]``, +30.3 ps).

Global routing of the top's strip in run 11 (``build/rainy_dtf/congestion.rpt``,
the wire of the router's guides over the tracks of the strip):

=====  ===========  =====
layer  direction    usage
=====  ===========  =====
M2     horizontal   27.4%
M3     vertical     14.4%
M4     horizontal   49.0%
M5     vertical     5.6%
M6     horizontal   40.9%
M7     vertical     2.1%
=====  ===========  =====

The strip carries the stream east on M4 and M6, as planned. The router left 5
gcell edges short of tracks (8 in run 8), none in the strip: all lie in the
gcell row along the top edge of the south tiles (y = 110.0 to 110.6 um), which
the tiles close on M1 to M6, at x steps of 10.8 um, under the M7 straps. The
tile routed globally with no overflow.

Run 12 repeats run 11 after a further change of the top's RTL (31,131 cells):
WNS +45.0 ps, TNS 0, hold +11.0 ps, strip M4 at 51.2% and M6 at 43.2%, and 9
gcell edges short of tracks in the same row, none in the strip.

The strip is 69.4% full against the 62% it was sized for: the top grew from
30,543 to 31,115 cells after its outline was derived, and port and repair
buffers were added.

Not yet run: clock tree, routing, extraction, the fast corner and the shift
mode's timing in the flow. The views that the top reads come from the placed
tile, without a clock tree. Their ``clk`` pin carries a minimum pulse width of
about 10.6 ns at SS, timed through the untreed net to 9,466 clock pins, and a
minimum period of 684.7 ps. The top's placement does not time pulse width, but
no pulse-width figure of the top means anything until the views are written
from the tile after its clock tree.
