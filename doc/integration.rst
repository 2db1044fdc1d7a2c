Integration notes
=================

Rainy-DTF is delivered as one hard macro, ``rainy_dtf``, built from eight
hardened ``dtf_tile`` blocks and the top's own logic. These notes give what a
chip integrator needs beyond the ports and registers of the interface document.

Views
-----

``make views`` builds every hand-off view from a clean checkout. The views are
written to the build folder and are not kept in the repository.

=====================================  ========================================
view                                   file
=====================================  ========================================
macro layout                           ``build/rainy_dtf/final.gds``
macro abstract                         ``build/rainy_dtf/rainy_dtf.lef``
macro timing at SS, TT and FF          ``build/rainy_dtf/rainy_dtf_{ss,tt,ff}.lib``
macro netlist and parasitics           ``build/rainy_dtf/final.v``,
                                       ``build/rainy_dtf/final.spef``
macro constraints                      ``build/rainy_dtf/final.sdc``
tile layout, abstract and timing       ``build/dtf_tile/final.gds``,
                                       ``build/dtf_tile/dtf_tile.lef``,
                                       ``build/dtf_tile/dtf_tile_{ss,tt,ff}.lib``
pin order                              ``flow/rainy_dtf.pins``,
                                       ``flow/dtf_tile.pins``
=====================================  ========================================

The macro's GDS contains the tiles' layout. The SRAM ``fakeregfile_64x64`` is
a black box in every view, and its timing rests on a typical-only model, so
every timing and power figure that involves it is an estimate.

Placement
---------

- The macro is 506.304 x 196.128 um and must be placed unmirrored with its long
  edge south. Every pin is on the south edge on M5.
- The macro uses M1 to M7 for signals and M8 and M9 for its supply mesh. The
  chip's grid connects to the M9 straps.
- The pin order follows the upstream jet builder and the downstream
  serializer: inputs west of outputs, lane-major and LSB first from west to
  east. The order is recorded in ``flow/rainy_dtf.pins``.

Clocks and resets
-----------------

- ``clk`` runs at 1.403 GHz in function and 100 MHz in scan shift. Its
  insertion delay inside the macro is reported with each run (about 430 ps to
  the top's registers at SS).
- ``ring_clk`` runs at 50 MHz, asynchronous to ``clk``, and at 100 MHz in scan
  shift.
- Both resets are synchronized inside. ``rst_n`` must be low for at least 4
  cycles of ``clk`` and ``ring_rst_n`` for at least 4 cycles of ``ring_clk``.
  After ``rst_n`` rises the macro refuses events until the configuration has
  been copied again, which needs ``ring_clk`` running.

Port timing
-----------

==============================  ==============  ==============================
ports                           budget          reference
==============================  ==============  ==============================
``in_*``                        290 ps input    ``clk``, mean clock arrival at
                                delay           the macro's registers
``out_*``                       320 ps output   ``clk``, as above
                                delay
``ring_in``, ``ring_shift``,    10 ns           ``ring_clk``
``ring_update``, ``ring_out``
``scan_*`` (shift mode)         see the shift   ``clk`` at 100 MHz
                                constraints
==============================  ==============  ==============================

The constraints of each mode are in ``constraints/rainy_dtf.func.sdc`` and
``constraints/rainy_dtf.shift.sdc``.

Scan
----

There are 20 chains. Chains 0 to 15 run through the tiles (chains 2k and 2k+1
through tile k), chains 16 to 18 through the top's core logic and chain 19
through the ring domain. The ASAP7 scan flip-flop has an inverting output, so
a chain inverts when it holds an odd number of flip-flops and inverters. Each
chain's length and parity are printed by ``make check-scan``.

Power
-----

Power at full, partial and idle load is reported by ``make check-power`` from
the testbench's activity on the routed netlists. The figures and the run that
made them are in the README's status table.
