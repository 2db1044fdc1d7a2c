Rainy-DTF integration notes
===========================

Rainy-DTF is delivered as one hard macro, ``rainy_dtf``, which holds eight
hardened ``dtf_tile`` blocks over a strip of the top's own logic along its
south edge. These notes give what the chip needs to place, power, clock, reset,
configure and test the macro. Ports and registers are in the Rainy-DTF
interface, and the behaviour behind them is in the Rainy-DTF specification.

Figures that change whenever the layout is rebuilt are kept in two generated
documents rather than in these notes:

- Rainy-DTF pin order (``doc/pin_order.rst``, ``make pin-table``) gives the
  outline of each level, its supply straps and every signal pin with its
  position and layer.
- Rainy-DTF port timing (``doc/port_timing.rst``, ``make port-table``) gives
  the clock insertion delay of both clocks at SS and FF, and the setup, hold
  and clock to output of the stream and the results beside their budgets.

Both name the DEF or Liberty files they were read from by their SHA-256.
Sign-off's report (``build/signoff/LEVEL/report.json``) lists the SHA-256 of
every file that it read, so a table can be matched to the sign-off run of the
same layout.

Views
-----

``make views`` builds every hand-off view from a clean checkout. The views are
written to the build folder and are not kept in the repository.

=====================================  ========================================
view                                   file
=====================================  ========================================
layout                                 ``build/rainy_dtf/final.gds``
abstract                               ``build/rainy_dtf/rainy_dtf.lef``
timing at SS, TT and FF                ``build/rainy_dtf/handoff/rainy_dtf_{ss,tt,ff}.lib``
netlist and parasitics                 ``build/rainy_dtf/final.v``,
                                       ``build/rainy_dtf/final.spef``
constraints of each mode and corner    ``build/rainy_dtf/rainy_dtf_{func,shift}_{ss,tt,ff}.sdc``
pin order                              ``flow/rainy_dtf.pins``
=====================================  ========================================

The tile's views have the same names under ``build/dtf_tile/``. The Liberty
views handed off are copies of the level's own views in ``handoff/`` that carry
the input transition limit (Input transition). Each Liberty
view is written from the routed level with its extracted parasitics and
propagated clocks, in a session of its own corner. The kit has a single set of
extraction rules, so one SPEF serves SS, TT and FF. The constraints of each
mode are the sign-off modes' own, written back from the routed level, so that
the budgets' reference to the registers' mean clock arrival stands as a plain
``-reference_pin``. They are written once for each corner, in a session of
its own, as sign-off times them: the reference is the register nearest that
corner's mean, and a register nearest the mean at one corner can lie well
off it at another. The top's register nearest the mean at SS lies 7.1 ps
after the mean at FF, and the tile's 1.1 ps (run 78). Time each corner with
its own file.

The macro's GDS contains the tiles' layout. The SRAM ``fakeregfile_64x64`` is
a black box in every view, and its timing rests on a typical-only model, so
every timing and power figure that passes through it is an estimate.

Placement
---------

- The macro is placed in orientation N (R0), long edge south. It is the only
  orientation that has been built and checked, and the tiles inside it are
  placed the same way.
- Every signal pin is on the south edge on M5, which runs north to south, so
  the chip reaches the pins from the south. Inputs lie west of outputs.
- The abstract closes M1 to M9 and the threshold-voltage layers over the whole
  outline. Chip cells and wires must stay out of it.
- The macro's own rows end 1.08 um inside the outline, and the abstract carries
  no halo. Inside the macro the tiles are placed with rows cut 0.54 um around
  them and no other keep-out (``flow/floorplan_top.tcl``). We suggest the same
  halo around the macro. A halo at the chip has not been checked.
- The pin shapes lie inside the M5 obstruction at the edge. The top reaches the
  tiles' pins through the same kind of abstract, and its routing passed DRC and
  LVS in sign-off run 46.

Supply
------

``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide at a pitch of 21.6 um,
that run nearly the whole height of the macro. Each ``VDD`` strap lies 2.6 um
east of a ``VSS`` strap (``flow/rainy_dtf_settings.tcl`` and the abstract of
run 46). The number of straps and their extent are listed in the pin order. M9
is closed between the straps, so the chip's grid must reach them from above
through V9.

Inside the macro the supply runs as follows.

=======  ==================================================================
layer    use
=======  ==================================================================
M1, M2   rails along the rows
M5, M6   straps of the top, and the tiles' own straps (their supply pins on M6)
M7       straps over the strip and over each tile, joining the tiles' M6 pins
M8, M9   mesh over the whole die, the macro's supply pins on M9
=======  ==================================================================

Routing layers
--------------

=======  ==================================  =====================================
layer    inside the macro                    over the macro, for the chip
=======  ==================================  =====================================
M1       rails                               closed
M2, M3   signals                             closed
M4       signals and clocks                  closed
M5       signals, clocks, straps, pins       closed
M6       signals, clocks, straps             closed
M7       top's signals and clocks, straps    closed
M8, M9   supply mesh only                    closed, supply reached through V9
Pad      not used                            free
=======  ==================================  =====================================

The tiles route on M2 to M6, and the top crosses them on M7 alone. M8 and M9
carry no signal in the macro, so an abstract that opened their tracks between
the straps could let chip signals cross it. This has not been tried.

Port timing
-----------

Every budget is counted from the mean clock arrival at the macro's own
registers, not from the clock pin: 395.6 ps at SS and 236.1 ps at FF, which
the port timing tables give as M. The chip's clock tree should therefore take
the ``clk`` pin as a sink with that insertion delay, so that the registers that
drive the stream and take the results are clocked with the macro's own
registers. The macro clocks its registers in groups by what they talk to
(floorplan notes, Clock trees): the registers that capture from the tiles lie
about 35 ps after the rest, so the views' min_clock_tree_path and
max_clock_tree_path span about 98 ps at SS, and neither stands for the
budgets' reference. Timed flat with the tiles' netlists, the macro's mean
lies later, at 410.0 ps at SS, since the tiles' registers are most of it;
the stream inputs meet their budget counted from either (floorplan notes,
Clock trees). The registers on port paths lie within 11.8 ps of M at SS and
14.0 ps at FF (run 75). The constraints drive every input with
``BUFx4_ASAP7_75t_L`` and load every output with 10 fF.

==================================  ============  ============  ===========
ports                               input delay   output delay  clock
==================================  ============  ============  ===========
``in_*``                            290 ps                      ``clk``
``out_*``                                         320 ps        ``clk``
``ring_in``, ``ring_shift``,        10 ns         10 ns         ``ring_clk``
``ring_update``, ``ring_out``
``scan_en``, ``scan_in[18:0]``,     290 ps        320 ps        ``clk``
``scan_out[18:0]``
``scan_in[19]``, ``scan_out[19]``   10 ns         10 ns         ``ring_clk``
==================================  ============  ============  ===========

The minimum delay of every port is 0. In functional mode ``scan_en`` is held
low by case analysis, and the paths from ``scan_in`` and to ``scan_out``, which
carry nothing, get four core cycles for setup. In shift mode the stream, the
results and the core scan ports keep the same budgets, and the ring ports with
``scan_in[19]`` and ``scan_out[19]`` get 5 ns, half the shift period. The
constraints are ``constraints/rainy_dtf.func.sdc``,
``constraints/rainy_dtf.shift.sdc`` and ``constraints/rainy_dtf.ports.sdc``.

The port timing tables read setup, hold and clock to output from the views
and give the margin left in each budget at SS and FF, with the inputs taken up
to their input transition limit.

Input transition
----------------

The hand-off views limit the transition at every data input to 320 ps at the
macro and 73 ps at the tile. The limit stands as the max_transition of each
input pin in the views of all three corners. At the macro every input budget
holds at SS and FF up to 320 ps, the views' largest index, so the limit there
is the range of the tables. At the tile the configuration input binds.

We derive the limit on the routed level with ``make input-limits``
(``flow/input_transition.tcl``). Each level is timed from ``final.odb`` and
``final.spef`` as its views are written, with propagated clocks and without
port drivers, in one session for each corner: SS for setup and FF for hold.
The same transition is set at every data input and raised in steps of 10 ps up
to 320 ps, and bisection to 0.1 ps then finds the largest transition at which
no input has negative slack. The limit is the lesser of the two corners,
rounded down to the picosecond. The figures below are from the layouts of
5eb4a3b (run 86).

=========  ======  =====  ===============  ===========================
level      corner  check  largest (ps)     binding input
=========  ======  =====  ===============  ===========================
macro      SS      setup  at least 320     none (``in_valid`` +13.85 ps)
macro      FF      hold   at least 320     none (``in_data[28]`` +37.58 ps)
tile       SS      setup  73.5             ``cfg_valid``
tile       FF      hold   at least 320     none (``wr_addr[4]`` +47.15 ps)
=========  ======  =====  ===============  ===========================

- At the tile's limit the layout's timer leaves ``cfg_valid`` +0.01 ps, and
  the views' tables read it at -0.6 ps of setup margin at SS. The tables are
  the stricter reading on this input by 0.6 ps, so the tile's limit is not
  yet a bound that its own tables honour. The top drives the tiles' data
  inputs with at most 70.3 ps at SS (``u_tile_6/jet_count[4]``), and the
  top's own timing on the tile's views passes.
- ``BUFx4_ASAP7_75t_L``, the driver of the constraints, gives 11.6 to 44.1 ps
  at the macro's inputs at SS (``scan_in[1]`` the slowest), and 12.7 to 20.7
  ps at the tile's. The input paths are therefore left as they are.
- ``clk`` and ``ring_clk`` get no derived limit and keep the max_transition
  that the view is written with. Their transition moves the insertion delay
  and the registers' mean arrival that every budget counts from, which the
  views carry in their clock tables, so it is a matter for the chip's clock
  tree.
- The limit is found with the functional constraints, with which the views are
  written. The shift mode keeps the same budgets on the stream and was not
  derived on its own.

The views that the layouts write and read are kept without the limit. Laid out
against the tile's limit, the top kept +14.9 ps of setup slack at SS and +5.9
ps of hold slack at FF in the flow's final report, against +17.0 and +10.3 ps,
and the macro's own limit became 273 ps (run 80, on the layouts of 54da42e). The hand-off copies are
written by ``make views`` (``scripts/input_transition.py``), which stops if
the driver of the constraints or the top at a tile input is slower than the
limit, if a view has no data input, or if a derivation did not finish. ``make
LIMITED_VIEWS=dtf_tile`` writes the limit into the tile's own views as well,
so that the top is laid out against it.

Clocks
------

- ``clk`` runs at 1.403 GHz (712.7 ps) in function.
- ``ring_clk`` runs at 50 MHz in function, asynchronous to ``clk``. The chip
  must treat the two clocks as asynchronous.
  The macro handles every crossing between them itself (Rainy-DTF
  specification, Timing exceptions).
- The insertion delay of both clocks at SS and FF is given in the port timing
  tables, as the views state it, with the least period of the views.

Resets
------

Both resets are active low and pass a two-stage synchronizer of their own
clock, so they may be driven without regard to their clock. Inside the macro
they are timed only to the first stage of their synchronizer, within one core
period (``rst_n``) and 10 ns (``ring_rst_n``).

The core takes its configuration from the ring after ``rst_n`` rises and
refuses events until that copy has reached every tile, so the ring should be
running and out of reset by then. At power-up we use this order:

#. Start ``clk`` and ``ring_clk`` and hold both resets low, ``rst_n`` for at
   least 4 cycles of ``clk`` and ``ring_rst_n`` for at least 4 cycles of
   ``ring_clk``.
#. Release ``ring_rst_n``. The ring ignores ``ring_shift`` and
   ``ring_update`` for up to three cycles of ``ring_clk`` and acts from the
   fourth.
#. Release ``rst_n``. Events whose ``in_first`` arrives within 32 cycles are
   refused with ``out_drop``. From 256 cycles on, events are accepted under the
   usual rule, with the ring's defaults as configuration.
#. Shift the configuration into the ring and commit it. The commit reaches the
   tiles within 8 ring cycles and 24 core cycles.

A core reset alone keeps the ring's value, and a ring reset alone leaves the
core and the tiles with the configuration they hold. The Rainy-DTF
specification (Resets) gives the cycle at which each reset takes effect.

Configuration ring
------------------

The ring is a 160-bit shift register on ``ring_clk`` that holds the eight
configuration registers. Blocks are chained from ``ring_out`` to the next
block's ``ring_in``. With ``ring_shift`` high the ring shifts one place
towards bit 0 on each rising edge, and ``ring_update`` commits the value held
before that edge. ``ring_out`` passes the old value on to the next block while
a new one is shifted in. The Rainy-DTF interface (Ring protocol) gives the
register map and the timing of a commit.

Scan
----

The macro has 20 chains. Chains 2k and 2k+1 run through tile k, chains 16 to
18 through the top's core logic, and chain 19 through the ring. No chain mixes
clocks. The ASAP7 scan flip-flop ``SDFH`` has only an inverting output, so a
chain inverts its data when it holds an odd number of flip-flops. The lengths
below come from ``make check-chains`` on the spare-cell build of 760b6d1, and
count each level's 36 spare flip-flops. ``make check-scan`` traces and shifts
every chain and prints whether it inverts.

==========================  ==============  ==============  ===========
chains                      clock           flip-flops      inverting
==========================  ==============  ==============  ===========
0, 2, 4, ... 14             ``clk``         3,757           yes
1, 3, 5, ... 15             ``clk``         3,758           no
16, 17                      ``clk``         1,507           yes
18                          ``clk``         1,508           no
19                          ``ring_clk``    491             yes
==========================  ==============  ==============  ===========

The top adds no flip-flop and no inversion to a tile's chain, only buffers.
Both clocks shift at 100 MHz, each chain on its own clock.

==========  ==============================================================
mode        ports
==========  ==============================================================
function    ``scan_en`` held low. ``scan_in`` is not read and ``scan_out``
            carries no information.
shift       ``scan_en`` held high, which also opens every clock gate. Every
            other input is free. ``make check-scan`` shifts the chains with
            all of them at 0, resets included.
==========  ==============================================================

Layout checks
-------------

Sign-off run 46, on a clean checkout of 20fcb86, passed DRC and LVS on the GDS
of both levels, and the release runs 47 and 48 passed them again on the same
layouts. Release 1.2 (7836c18) rebuilt the same layouts, and runs 55 to 57
passed DRC and LVS on them again.

===========  ===========================================  ===========================================
check        tile                                         macro
===========  ===========================================  ===========================================
DRC          0 violations of 258 rules, deck run on 36    0 violations of 258 rules, deck run on 200
             of 108 windows                               of 1,000 windows
LVS          0 shorts, 0 of 48,565 nets open, 153 ports   0 shorts, 0 of 38,438 nets open, 251 ports
             labelled                                     labelled, tile traced to its pins
antenna      not run, the kit has no antenna rules        not run, the kit has no antenna rules
===========  ===========================================  ===========================================

- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The DRC deck ran on a sample of windows, not on the whole die.
- Markers of the deck's stock rules, which the kit's own blocks break too, are
  reported and not judged (15,539 in 11 rules in the tile, 131,248 in 14 rules
  in the macro).
- The SRAM has no layout in the kit and is an empty cell in the GDS. Sign-off
  took it as its LEF pins. Its layout must be merged at the chip, and DRC and
  LVS run again there.

Metal-only fixes
----------------

Both levels carry 36 clusters of 14 spare cells (floorplan notes, Spare
cells), which are part of the base layers. A logic fix found after the base
layers are frozen is made on them in metal alone. No fix is made in this
release, and every spare is unused.

The spares are named ``spare_NN_KIND_K``, for cluster NN, with its tie cells
``spare_NN_tielo_1`` and ``spare_NN_tiehi_1`` on the nets ``spare_NN_low`` and
``spare_NN_high``. The final DEF gives each cluster's place, and
``flow/spares.tcl`` prints the unit that each cluster serves. The tile's
controller has clusters 21 to 27 and its tests 28 to 35; the top's input unit
has clusters 12 to 15, the feeders 16 to 31 (about two a slice) and
the collector 32 to 35.

A fix is made as follows.

#. Keep the signed-off ``final.odb`` and ``final.def`` of the level aside as
   the start.
#. Synthesize the changed RTL and find the gates that the fix needs. Choose
   spares of the nearest cluster, inside the unit that the fix touches.
#. On the final database, disconnect each chosen spare's inputs from its tie
   net and connect them and its output to the logic nets, with
   ``dbITerm connect`` and ``disconnect``. A used flip-flop also leaves its
   scan chain: its SI net is joined to the net that its QN drove, and the
   flip-flop is renamed after the RTL's register so that the netlist
   comparisons find it. The chain then inverts once less.
#. Run ``global_route -start_incremental``, ``odb::dbWire_destroy`` on every
   net whose pins changed, ``global_route -end_incremental`` and
   ``detailed_route``. No cell is added, moved, resized or removed, so the
   fill stays as it is.
#. Extract, time and write the views again. A tile fix changes one layout,
   which all eight copies use, and the top is then signed off again on the
   tile's new views.

Sign-off holds the fix to the start with a ``[frozen]`` table in the level's
configuration (``signoff/dtf_tile.toml`` or ``signoff/rainy_dtf.toml``), for
example:

.. code-block:: toml

    [frozen]
    start = "build/dtf_tile/base/final.def"
    keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
    except = ["spare_22_nand2_1", "spare_22_inv_1"]
    reason = "the controller's fix uses a NAND2 and an inverter of cluster 22"

``base_layers`` holds the same cells in the same places, fill included, and
the spares used are listed under ``except`` with the reason for the fix. The
logic and netlist checks are left out of ``keep``, since the fix changes
them. ``[files] synth`` then names the netlist of the new RTL, so that equiv
compares the fixed layout with it, and rtl with the new RTL.

The metal-only fix flow has not been tried. On the spare-cell build of
760b6d1, the spares passed sign-off's structure, equiv, rtl, crossings,
placement and routing checks at both levels with no entry in the
configuration.

Known weaknesses
----------------

- Sign-off's mutant check reports six survivors of the tile and three of the
  top (run 55). Six of them are proved to change no output. Tile 105 and top
  2 and 25 rest on traces only, and the README gives the reason for each.
- Setup slack at SS is partly spent on leakage. Sign-off reads +15.0 ps in
  the tile and +7.7 ps at the top (run 100), whose latest paths run from the
  feeders into the tiles' write ports, where the router took two nets round
  the crowded mouth of the channel beside tile 6.
- The input unit's refusal flag has no reset, so an event in the first cycle
  after ``rst_n`` rises raises ``out_drop``, but only where its synchronizer
  takes the rise at the first edge. Taken an edge later, the event is dropped
  without ``out_drop``.
- Verilator 5.046 runs the kit's flip-flop models out of order where a
  flip-flop drives a clock gate's enable, so a gate-level run of the tile
  stalls in it. The design is not at fault (tools notes).
- Timing and power through the SRAM rest on its typical-only model and are
  estimates.
