Run 1: first synthesis of the complete tile
===========================================

The tile was synthesized at SS with LVT first and SLVT allowed, registers kept
as written, against ``constraints/dtf_tile.func.sdc``. This run fixed the
tile's outline, which later syntheses do not move.

::

  cells 47739
  registers 9546
  area 7396.327
  synthesis estimate: the clock of 713 ps is missed by 2 ps

The synthesis estimate places its latest path on ``control.res_valid`` to the
``res_valid`` port. It counts port delays from the clock source and so takes the
tree's depth off the 400 ps budget, which the layout does not (the budget counts
from the mean arrival at the registers). Placement met that path with 117 ps to
spare.

=====================================  ================  =================
figure                                 plan              this run
=====================================  ================  =================
cells                                  38,000            47,739
standard-cell area                     about 4,200 um2   7,167.0 um2 (LEF)
scan flip-flops                        --                +695.9 um2
outline at 68%                         about 96 x 68 um  131.328 x 94.500 um
=====================================  ================  =================

The tile is 1.7 times the planned area, mostly in flip-flops (9,546, a fifth of
the cells). It stays under the specification's ceiling of 76,000 cells. The
outline is in ``flow/dtf_tile_outline.tcl``, and its derivation is in the
floorplan note.

Not checked here: equivalence of the netlist with the RTL, and the SLVT share
of the synthesized netlist (checked after placement instead).
