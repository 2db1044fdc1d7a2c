Run 13: the SRAM's clock in the tile's tree
===========================================

The SRAM's two clock pins (``rclk`` and ``wclk``) are driven by two clock
gates of their own, ``sram.read_gate`` and ``sram.write_gate``, which sit on
the tile's ``clk`` net like the RTL's other clock gates. We built the tile's first
tree (on the 16-slot RTL) with M5 wire values for the clock, BUFx4 to BUFx12f
cells, a BUFx16f root and a skew limit of 30 ps, and tried two ways of
clocking the SRAM.

In the first, the two gates were taken off ``clk`` before the tree and hung on
the nearest leaf net after it. The gates then clocked the SRAM a whole gate and
its wire later than the flip-flops around it:

::

           443.65 network latency sram.memory/rclk

Before repair, the write data missed the SRAM's 50 ps hold by 155 ps at FF
(``sram.memory/wdata_in[33]``). It then needed ten buffers a bit, and hold
repair added 3,183 buffers in all.
In the second, the gates stayed on ``clk`` and the tree builder balanced them
as gated branches of the register tree, with a leaf buffer each. The SRAM's
pins then arrive 5 ps after the mean of the flip-flops, and the write data
needs three buffers.

==================================  =================  ====================
figure (SS unless noted)            gates hung after   gates left on tree
==================================  =================  ====================
SRAM ``rclk`` latency               443.7 ps           293.4 ps
register latency (builder)          265 to 281 ps      265 to 282 ps
hold at ``wdata_in[33]`` (FF)       -155.0 ps          +15.2 ps (repaired)
hold buffers after the tree         3,183              2,897
==================================  =================  ====================

The flow keeps the second way (``flow/cts.tcl``). No separate macro tree is
built: each gate has a leaf buffer of the register tree.

Most hold buffers in both runs are on scan paths, where one flip-flop's QN
drives the next one's SI directly. The flow leaves ``scan_en`` free, so these
paths are repaired at the fast corner with an 8 ps margin.

Not checked here: the SRAM's clock at the top, in flat timing with the tile's
extracted wires.
