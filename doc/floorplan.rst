Rainy-DTF floorplan
===================

The macro is eight hardened ``dtf_tile`` blocks in two rows of four over a
strip of the top's own logic along the south edge. Every port of both levels
lies on its south edge, and the data enter at the west and leave at the east.
The flow's settings are in ``flow/dtf_tile_settings.tcl`` and
``flow/rainy_dtf_settings.tcl``. Figures from placement rest on ideal clocks
and estimated wires, and every figure that touches the SRAM rests on its
typical-only view.

Tile
----

Outline
~~~~~~~

The outline is derived from the first synthesis of the complete tile RTL by
``flow/outline.py`` and kept in ``flow/dtf_tile_outline.tcl``. Later syntheses
do not move it. It was derived again when the tile went from 16 to 11 slots
(``SLOTS`` in ``rtl/dtf_pkg.sv``), which took the tile from 47,739 to 38,066
cells.

=====================================  ==================
item                                   value
=====================================  ==================
synthesized cells                      38,066
flip-flops                             7,479
standard-cell area (LEF)               5,725.6 um2
scan flip-flops (SDFH over DFFHQN)     +545.2 um2
SRAM ``fakeregfile_64x64``             234.1 um2
core at 68% utilization                9,566.0 um2
core margin                            1.08 um each side
outline                                115.776 x 86.400 um
=====================================  ==================

The core area is the cells with their scan flip-flops and the SRAM over the
68% target. The aspect ratio is not free: it is chosen so that the die, with
four tiles across and two high, comes out at 2.5:1 (see Die). For a core
area A, tile width w and height h = A / (w - 2.16) + 2.16, we solve

    4 w + 3 c_x + 2 e = 2.5 (s + 2 h + c_y + e)

with the channels c_x = 8.64 um and c_y = 9.72 um, the edge margin
e = 1.728 um and the planned strip height s = 13.5 um, the top's strip at 62%.
The width is then taken on a grid of 1.728 um, which is a whole number of sites
(0.054 um) and of M5 and M7 pitches (0.048 and 0.064 um), so that the tile's
pins fall on the top's tracks wherever a tile is placed. The height is rounded
up to two rows (0.54 um). Of the grid widths within four steps of the
solution, the smallest outline whose die stays within 2% of 2.5:1 is kept:
115.776 x 86.400 um (10,003 um2, inside the goal of 10,050 um2).

SRAM and keep-outs
~~~~~~~~~~~~~~~~~~

The SRAM (8.36 x 28 um) stands unrotated in the south-east corner of the core,
with its pins on its west edge facing the logic. The write port ``wr_*`` ends
the row of tile pins just west of it, so the registered write path runs
straight from the south edge to the SRAM's pins.

- Rows are cut 1.08 um around the SRAM (tap and row halo). No cell sits there.
- A strip 6 um wide west of that halo, as tall as the SRAM, is a partial
  placement blockage at 50%. Every SRAM input needs about 50 ps of hold at each
  corner, which is some five buffers an input, so this room is kept for them.
- The SRAM's supply rails run on M4 across its width. M5 straps at 2.16 um
  over the SRAM join them to the tile's M6 straps.

The PE array, the min tree, the merge unit and control are not fenced: the
timing-driven placer arranges them, and every unit met its timing at placement
without guidance. Regions stay available if routing or the clock tree later
needs them.

Power
~~~~~

============  ======================================================
layer         use
============  ======================================================
M1, M2        rails along the rows
M5            straps 0.12 um wide, 5.4 um pitch
M6            straps 0.288 um wide, 5.4 um pitch, the tile's supply pins
============  ======================================================

Signals route on M2 to M6 and clocks on M4 to M6. Nothing of the tile lies above
M6, and its abstract closes M1 to M6 over the whole tile, so the top crosses it
on M7 only.

Pins
~~~~

All 151 tile ports are on the south edge on M5, evenly spread from 4 um off
the west corner to 4 um west of the SRAM (0.68 um apart). West to east:

====================================  =========  ===========
group                                 direction  x (um)
====================================  =========  ===========
``res_data[0..63]``, ``res_valid``,   out        4.0 to 49.5
``jet_done``, ``scan_out[0..1]``
``clk``                               in         50.1
``rst_n``, ``scan_en``,               in         50.8 to 53.5
``scan_in[0..1]``, ``res_ack``
``cfg_*``                             in         54.2 to 70.5
``jet_*``                             in         71.2 to 77.3
``wr_en``, ``wr_addr``, ``wr_data``   in         78.0 to 105.8
====================================  =========  ===========

The exact order is written by ``flow/pin_order.py`` into ``flow/dtf_tile.pins``.
The clock pin stands near the middle of the edge, so the tile's tree starts
close to the centre of its registers.

Port budgets
~~~~~~~~~~~~

Every tile input is registered at the tile's edge and every output comes from
a flip-flop, so a port path is a register-to-register path split between the
top and the tile. The budgets are counted from the mean clock arrival at the
registers (``at_mean_arrival``), so the trees of both levels cancel but for
their skew.

The farthest top register that drives or receives a tile pin sits in the
feeder slice under the column, at the top of the strip (y = 14.04 um). A north
tile's pins are at y = 14.04 + 86.4 + 9.72 = 110.2 um, so a wire runs about
96 um north on M7 over the south tile, where no repeater can stand, and up to
60 um east or west inside the strip, 155 um in all. With the kit's M7 figures
(12.5 ohm and 0.147 fF per um) the unbuffered 96 um stretch alone is
1.2 kohm and 14 fF.

===========================================  ==========
top's share, north tile, SS                  ps
===========================================  ==========
clock to output of the top's register        about 60
two repeaters in the strip and channel       about 50
105 um of M7 (driver and wire)               about 30
5% derate                                    about 7
skew between the top's and the tile's tree   up to 50
total                                        about 200
===========================================  ==========

The tile is given 400 ps outside on every input and output, which leaves the
top 200 ps of margin for its repeaters and skew. The tile keeps
712.7 - 25 - 400 = 287.7 ps for its own part of each port path.

=============================  =======  =======  ======================
ports                          -max     -min     clock
=============================  =======  =======  ======================
every input but ``clk``        400 ps   0        ``clk``, mean arrival
every output                   400 ps   0        ``clk``, mean arrival
=============================  =======  =======  ======================

Inputs are driven by ``BUFx4_ASAP7_75t_L`` (a repeater of the top) and outputs
see 14 fF, the 96 um of M7 that a north tile's output drives before its first
repeater. The tile's views are written from the routed tile with its
extracted wires and propagated tree, at SS, TT and FF, each corner in a session
of its own and without the driver, whose delay would otherwise land in every
arc of a view. The top's typical corner needs the TT view, or sign-off takes
the tile for a block with a typical view alone. The top's own views are
written the same way.

Top
---

Die
~~~

The strip height follows from the top's synthesized area at 62% utilization
over the strip, which is the top's own placement region. The channels hold
only repeaters and pipeline registers. ``flow/outline.py`` writes the result
into ``flow/rainy_dtf_outline.tcl``.

==========================================  ======================
item                                        value
==========================================  ======================
top cells (synthesis, 11 slots)             22,894, 3,442.4 um2
scan flip-flops                             4,977, +362.8 um2
strip height                                14.04 um (with the 1.08 um core margin)
channels between columns, between rows      8.64 um, 9.72 um
edge margin west, east and north            1.728 um
die                                         492.480 x 198.288 um (97,653 um2)
ratio                                       2.48 : 1, long edge south
==========================================  ======================

The strip carries the whole stream east on its horizontal layers. At 62% it
routes with no global-route overflow and no router violations, with its
horizontal layers at 26% (M2), 46% (M4) and 36% (M6) of their tracks (run 30
in the run records). Most of its wiring is local to each feeder slice, and
only 44 nets run further than 100 um along it.

Tiles
~~~~~

Tile k stands in column k/2, the even tiles in the south row and the odd ones
above them, as the top's RTL assumes: each column's two feeder slices lie under
their tiles, and the result bus runs east through the columns in jet order.
Tiles are never mirrored, so every north tile's pins face the middle channel.
The tile at column x and row y has its origin at
(1.728 + x (115.776 + 8.64), 14.04 + y (86.4 + 9.72)) um.

- Rows are cut 0.54 um around each tile.
- Soft placement blockages cover the channels and the north margin, so that the
  placer keeps the top's logic in the strip. Repair buffers may still go there.

Pins
~~~~

All 249 ports are on the south edge on M5, evenly spread from 4 um to
502.3 um (2.0 um apart), inputs west of outputs. Buses run LSB first from west
to east, and the stream is lane-major: ``in_data[0..63]`` (lane 0), then
``in_data[64..127]`` (lane 1). ``flow/pin_order.py`` writes the order into
``flow/rainy_dtf.pins``.

==============================================  =====  ==================
group                                           dir    x (um)
==============================================  =====  ==================
``rst_n``, ``in_valid``, ``in_first``,          in     4.0 to 14.0
``in_last``, ``in_keep[0..1]``
``in_data[0..127]``                             in     16.0 to 271.3
``ring_rst_n``, ``ring_clk``, ``ring_in``,      in     273.2 to 281.3
``ring_shift``, ``ring_update``
``scan_en``, ``scan_in[0..19]``                 in     283.3 to 323.5
``clk``                                         in     325.5
``out_valid``, ``out_last``, ``out_drop``       out    327.5 to 331.5
``out_data[0..63]``                             out    333.5 to 460.1
``ring_out``                                    out    462.1
``scan_out[0..19]``                             out    464.1 to 502.3
==============================================  =====  ==================

Power
~~~~~

============  ===============================================================
layer         use
============  ===============================================================
M1, M2        rails along the rows of the strip and channels
M5, M6        straps as in the tile
M7            straps 0.544 um wide, 10.8 um pitch, over the strip and over each
              tile, where they join the tile's M6 pins
M8, M9        mesh of 1.6 um straps at 21.6 um pitch, the top's supply pins on M9
============  ===============================================================

M6 to M7 cuts use a pitch of 0.34 by 0.08 um, because the default pitch puts
them 34 nm apart against the 45 nm that the rules ask. M8 to M9 cuts use a
pitch of 0.114 um, because the default breaks the GDS check. The kit gives M8
and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 for drop analysis.
Signals route on M2 to M7.

Clocks
------

======================  =========================================================
clock                   source and sinks
======================  =========================================================
``clk``, 712.7 ps       enters at x = 325.5 um, the east end of the inputs. The
                        top's tree feeds the strip and the eight tile clock pins,
                        which sit near the middle of each tile's south edge. Each
                        tile's tree starts there and fans out through its root
                        gate and the other clock gates that the RTL instantiates
                        (155 in all).
``ring_clk``, 20 ns     enters at x = 275.2 um and clocks only the ring logic
                        (491 flip-flops).
shift, 10 ns each       both clock ports, with ``scan_en`` at 1
======================  =========================================================

Clock trees
~~~~~~~~~~~

Both levels build their trees from BUFx4, BUFx8 and BUFx12f cells under a
BUFx16f root, with clock wires estimated as M5 and a skew limit of 30 ps
(``flow/cts.tcl``). The SRAM's clock pins are each driven by a clock gate of
their own, which the tree builder balances as a gated branch of the register
tree, so the SRAM is clocked with its flip-flops and not on a tree of its own.
After the tree the constraints are read again with ``::clock_tree_built`` set,
so every port budget counts from the registers' mean clock arrival, and both
corners (SS and FF) are repaired for setup and hold. Routed clock wires are
slower than the builder's estimate, so the tree is evened out again on the
global routes (``flow/grt.tcl``).

Clock gates
^^^^^^^^^^^

The RTL instantiates every clock gate at the smallest size, ICGx1. Before the
tree, a gate that drives registers alone takes the size that its number of
registers asks for: ICGx2 up to 12, ICGx3 up to 24, ICGx4 up to 40 and ICGx5
above. An ICGx1 needed two levels of buffers below it for most of the tile's
stage gates, and a larger gate needs one. In the tile this took the registers'
mean insertion delay at SS from 251.9 ps to 239.2 ps, the deepest branch from
nine stages to eight, and the clock buffers from 555 to 431 (run 69 against
release 1.2, both on sign-off's extraction). The gates keep their function and
pins, so the netlist stays equal to the RTL. Two other ways were tried on the
tile and dropped (run 62): gates driving their registers with no buffer below
them left slews of up to 1 ns and 206 ps of skew, and gates of ICGx5 with no
buffer below up to 24 registers left 99 ps of slew at SS.

The tile's ungated branch feeds five flip-flops and the clock pins of three
gates (the SRAM's write and read gates and the port gate), behind 14 buffers
that delay them to the gated trees' latency (15 in release 1.2). Three of the
flip-flops (``ack_in``, ``reset_port_n`` and ``reset_delay[0]``) and the port
gate's registers take the tile's ports, which the port-skew limit holds within
35.6 ps of the mean. ``reset_delay[1]`` and ``reset_delay[2]`` release the
resets and launch the root gate's enable, and the SRAM's gates clock the SRAM;
a latency of their own for these was not tried. The root gate's enable is launched by
``reset_delay[2]`` and the port flags, about 200 ps after the gate's clock pin,
and it meets setup at SS with 137 ps to spare (79.8 ps in release 1.2), so it
needs no gate lower in the tree. The builder's own option to copy gates lower
in the tree made no copy.

The top's clock groups
^^^^^^^^^^^^^^^^^^^^^^

With the tiles taken off the clock, the builder clocks the top's 4,486
registers at 249 ps at SS in six to eight stages (run 63). The tiles' flip-flops
lie one tile insertion behind the tiles' pins, about 430 ps at SS, and a
single balance brings every register of the top to them. Which registers can
be clocked apart from the tiles follows from the slacks between the groups,
taken on the routed layout of release 1.2 with sign-off's extraction at SS
(worst path of each pair, after repair):

====================================================  ==========
launch to capture                                     setup (ps)
====================================================  ==========
feeders' control registers to the tiles' write ports  6.7
input stages to the feeders' entries                  15.9
input flags to the tiles                              22.1
tiles to the collector's link registers               19.2
collector's link registers among themselves           22.2
feeders' control registers to the input's registers   34.4
collector's link to its ungated registers             45.5
tiles to the feeders' ungated registers               55.3
feeders' ungated registers to their control           91.1
collector's output registers to ``out_*``             57.7
input's ungated registers to ``out_*``                16.3
====================================================  ==========

A short tree with the top's registers far ahead of the tiles fails at once:
the collector's link registers capture from the tiles with 19 ps to spare,
and the feeders' ungated registers with 55 ps. Clocking those two on the
tiles' time instead moves the difference onto the links' paths into the
collector's ungated registers (45.5 ps), which drive ``out_*`` and so stay
within 35.6 ps of the mean. The lead of the other registers over the tiles is
therefore bounded at about 40 ps. Shifting the groups against these slacks, as
they stood before this release's repair, the worst of them is best at 21.9 ps
with the tiles 20 ps behind the leading registers, and 15.5 ps with them 30 ps
behind, against 6.7 ps for one balance. The larger lead is built, since every
picosecond of it comes off the insertion delay of 4,200 registers, and the
repair after the tree mends the paths into the collector's ungated registers:

================================================================  ================
group                                                             offset at SS
================================================================  ================
registers that capture from the tiles, not on port paths (read)   behind by 5 ps
registers that launch into the tiles (write)                      ahead by 24 ps
every other register of ``clk``                                   ahead by 30 ps
================================================================  ================

taking the tiles' flip-flops as the reference. The tree script finds the
groups by their paths (``flow/clock_groups.tcl``): the write group is every
register in the fan-in of the tiles' data inputs, the read group every
register in the fan-out of their data outputs that is not on a path of a data
port, and a group extends to every register behind the same gates. The lead
is built by two BUFx2 cells ahead of each gate and ungated register of the
leading groups while the tree is built: the builder counts their delay and
clocks those registers that much earlier, and they are taken out once the
tree stands. The offsets of the write and read groups are then built at each
of their gates and ungated nets, by the gate size or the buffers whose added
delay at SS comes closest. The ring's registers keep ``ring_clk``'s own tree.

Run 67 built the lead at 31.7 ps; the write and read offsets came to 2.0 and
0.5 ps, since one buffer adds at least 12 ps and the gate sizes a few.
Sign-off then read the top at +15.7 ps of setup and +10.8 ps of hold (run 71),
against +6.7 ps and +8.6 ps.

The lead has a cost that the top's sign-off does not see. Flat, the port
budgets count from the register nearest the mean arrival over the whole
macro, which the tiles' 59,840 registers hold on the tiles' time, while the
top's own registers, the port registers among them, lie ahead of it. On the
layouts of run 69 the path from ``in_valid`` into the input unit's pin gate,
+15.7 ps at the top's sign-off, read -2.19 ps flat (run 71). Keeping the
registers that take the data inputs on the tiles' time (run 72) moved the
whole tree later and cost 8 ps of setup.

The flow therefore holds the stream inputs to the later of the two
references. Each block's timing view is written with a summary of its
registers' mean clock arrival from its clock port, for port slews of 0 to
150 ps (``build/dtf_tile/dtf_tile_CORNER_clock.txt``): 220.2 ps with an ideal
edge and 225.7 ps at 20 ps at SS. From the arrival and slew at each tile's
clock pin the top adds the tiles' registers to its own, and wherever the
whole macro's mean lies later, the stream inputs' setup budget grows by the
difference (``stream_budget_for_macro`` in ``flow/register_arrival.tcl``).
The budget is set again after each stage's parasitics are estimated or
extracted, ahead of its repair. The final stage, the final report and the
views keep the budgets as sign-off reads them. On the layouts of run 74 the
recovery read the macro's mean at 410.2 ps against the top's 395.6 ps, and
flat timing read 410.0 ps against 395.6 ps, so the stream inputs were held
14.6 ps beyond their budget; the flat check then passed with the tiles' own
path as its worst (+11.04 ps).

Figures
^^^^^^^

On sign-off's extraction, at SS, release 1.2 against the layouts of run 69
(runs 60 and 71):

=====================================  ================  ================
                                       release 1.2       release 1.3
=====================================  ================  ================
tile registers, mean (spread)          251.9 (18.2)      239.2 (15.9)
tile registers, stages                 8 to 9            7 to 8
tile clock buffers                     555               431
top registers, ``clk``, mean (spread)  428.6 (17.2)      395.2 (74.5)
top registers, stages, mean            11.0 to 12.2      10.7 to 12.8
tiles' clock pins at the top           179.2             186.9
top registers, ``ring_clk``            239.9             231.2
top clock buffers                      289               315
clock power, tiles and top, TT (mW)    15.01             14.03
=====================================  ================  ================

The top's spread holds its offsets: the leading groups lie 30 to 40 ps ahead
of the read group. Run 74 rebuilt the top with the stream inputs held to the
macro's mean, which added repair on the input paths: its registers read
395.6 ps mean at SS with a spread of 85.8 ps, the tiles' clock pins 184.9 ps
and the ``ring_clk`` registers 231.2 ps; the tile is unchanged. A pin's latency is taken midway between its early and late
arrival. ``flow/report_clock.tcl`` writes these figures for every stage into
``build/LEVEL/reports/STAGE_clock.txt``.

Routing
-------

The tile routes signals on M2 to M6, and the top on M2 to M7, over the tiles
on M7 alone. Detailed routing must end with no violation and no antenna fault,
or the stage fails. A timing repair on the extracted wires follows it, and
only rounds that gain are kept. Fill cells then close every row, once the placement
blockages that kept room for repair are removed.

The GDS of each level is streamed by KLayout from the final DEF with the kit's
layer map, and every cell takes its layout from the kit's GDS files or, at the
top, from the tile's own GDS. The SRAM has no layout in the kit and stays an
empty cell. Pins keep the kit's pin datatype (251).

Scan
----

After the floorplan every DFFHQN becomes the SDFH of the same drive and
threshold. ASAP7's SDFH has only QN, so each chain inverts its data at every
stage: a shift test loads and reads alternate polarities along the chain.
After a first global placement the chains are stitched by location, then the
placement is redone with the chains in.

=======  ======================  =========  ==========================
level    chains                  clock      flip-flops
=======  ======================  =========  ==========================
tile     ``scan_in[0..1]`` to    ``clk``    3,757 and 3,758
         ``scan_out[0..1]``
top      16, 17, 18              ``clk``    1,507 or 1,508 each
top      19                      ring_clk   491
top      0 to 15                 ``clk``    through the tiles, two each
=======  ======================  =========  ==========================

- A chain never mixes clocks. Flip-flops are grouped by the port that clocks
  them, traced back through buffers and clock gates.
- A synchronizer's first stage is stitched right before the stage that it
  feeds, so it feeds that flip-flop alone and never ends a chain. The top has
  five such synchronizers.
- Registers that take held data across the ring crossing (160 at the top) feed
  logic, not a second stage, and are stitched as any other.
- A chain through a tall group goes north through its west half and returns
  south through its east half, so both ends lie near the pins. A chain through
  the flat strip runs west to east.
- ``scan_en`` is left free in the flow, so that it gets a buffer tree and the
  shift paths get hold repair. The sign-off modes hold it by case analysis.
  Its paths get four core cycles, towards the ring's flip-flops too, where the
  crossing's one-period bound would otherwise apply.
- The clock tree, hold buffers and repairs must leave every chain whole.
  ``scripts/check_scan.py`` traces them again on the final DEF.

Spare cells
-----------

Both levels carry spare cells, so that a logic fix after the base layers are
frozen can be made in metal alone (integration notes, Metal-only fixes). They
are grouped in clusters of 14 cells, each with its own tie cells. The kinds
follow the logic that synthesis gives each level: the tile is rich in XOR and
XNOR gates (4,068 of 41,502 cells) and AO22 and AO32 selects, the top in
AO22 to AO332 selects and has no XOR at all.

==================================  ====================  ====================
cell (RVT)                          tile cluster          top cluster
==================================  ====================  ====================
``TIELOx1``, ``TIEHIx1``            1 each                1 each
``NAND2x1``, ``NOR2x1``             2 each                2 each
``INVx1``                           2                     2
``BUFx2``                           1                     1
``AOI21x1``, ``AOI22x1``            1 each                1 each
``AO22x1``                          1                     2
``XOR2x2``                          1                     --
``SDFHx1``                          1                     1
width, area                         5.62 um, 1.52 um2     5.51 um, 1.49 um2
==================================  ====================  ====================

An AO22 with one of the inverters is a two-to-one multiplexer, which the kit
does not have as a cell. The flip-flop adds a register bit, or a stage to a
counter or a state machine, and the NAND, NOR and AOI gates the conditions
around it.

Number
~~~~~~

Every level gets one cluster for each 2,000 of its cells, spread over all of
them, which puts a cluster within about 15 um of any cell of the tile. The
units that decide results get clusters of their own among their registers, in
number after the registers they hold: seven for the tile's controller (793
registers) and eight for its tests (849). At the top the eight feeder slices
are copies of one RTL module, so a fix to it is made once in each slice: they
get two clusters a slice, and the input unit (424 registers) and the collector
(352) four each. The tile's copies share one layout, so a tile fix uses the
same spares in all eight.

=====================  ======================  ============  ===========  =========
level                  cells at placement      spread        units        spares
=====================  ======================  ============  ===========  =========
``dtf_tile``           41,501                  21            15           36 x 14
``rainy_dtf``          23,571                  12            24           36 x 14
=====================  ======================  ============  ===========  =========

The spares take 54.6 um2 of the tile's 9,571 um2 core (0.6%) and 54.0 um2 of
the top's strip (0.8%). With them the tile's placement region is at 73.2% and
the strip at 70.9% (``make check-floorplan``).

Threshold voltage
~~~~~~~~~~~~~~~~~

Every spare is RVT, the kit's highest threshold. A cluster leaks about 10.3
nW at SS in RVT, 70.6 nW in LVT and 449 nW in SLVT (Liberty's leakage averaged
over input states), so the macro's 324 clusters leak 3.3 uW in RVT against 23
uW in LVT, beside 2.10 mW of standard-cell leakage at idle. An RVT gate is 6
to 13 ps slower than its LVT twin at SS (NAND2x1 and AO22x1 at 20 ps of slew
and 2.9 fF). After recovery 81% of the tile's cells and 76% of the top's are
RVT at the clock, so a fix of one or two gates on a path with some 30 ps of
slack meets the clock in RVT. A fix on a path with less slack would not meet
it in any flavour without a change to the base layers, since a flavour is
itself a base layer.

Placement
~~~~~~~~~

``flow/spares.tcl`` places the clusters after the first global placement, so
their places come from where the cells have settled. The level's cells are cut
in two along the longer side of their spread, in proportion to the clusters
that each side takes, until each group holds one cluster's share, and each
cluster stands at its group's median x and y. The same cut over a unit's
registers places the unit's clusters. A median lies among cells, so no cluster
lands on the tile's SRAM or in the top's channels. The cells of a cluster are
set side by side in the nearest row.

- Gate inputs are tied to the cluster's TIELO or TIEHI, the NOR gates' to
  TIEHI and all others' to TIELO, which turns off the series stack of each
  gate. Outputs are left open.
- The gates, ties and tie nets are ``dont_touch``, so that repair neither
  uses nor removes them. The flip-flops are not, because the tree builder stops
  at a ``dont_touch`` register.
- The flip-flop's D is tied low. It takes the gated clock of the nearest
  register behind a clock gate of ``clk`` and ``scan_en``, and the stitcher puts
  it on the chain at its place, so the gating share, the tree and the chains
  stay whole. The chains keep their parity.
- The clusters stay fixed through the timing-driven placement, which places the
  logic around them, are legalized with it, and then stay fixed through every
  later stage. They are part of the base layers.

Sign-off needs no entry for them: structure, equiv, rtl, crossings, placement
and routing pass at both levels as they are. The spares cost the tile no
slack. The top's slack moves by several picoseconds with each new set of the
tile's views, with or without its spares (run record Spare cells).

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF with the flow's settings and
holds it to this plan: outline, macro places and orientation, keep-outs,
utilization, pin edge and order, routing and supply layers, scan chains and
the SLVT share (at most 35% of cells). ``make check-floorplan`` runs it on both
levels, and ``make check-chains`` traces the scan chains of both final DEFs.
