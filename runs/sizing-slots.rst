Sizing: constituent slots per tile
==================================

The tile's sizing parameter SLOTS may lie between 8 and 18 (16 at most in
practice, since an SRAM buffer holds 16 words). We set it from the cell count
of the first synthesis of the complete tile, taking the value that comes
nearest the planned 38,000 cells a tile.

The tile was synthesized at SS with LVT first and SLVT allowed, registers kept
as written, against ``constraints/dtf_tile.func.sdc``, from the RTL of commit
6539dc0 with only the default of SLOTS changed. Synthesis counts:

=====  ======  =========  ==========
SLOTS  cells   registers  area (um2)
=====  ======  =========  ==========
10     36,975  7,126      5,738.7
11     38,236  7,516      5,978.9
12     40,115  7,906      6,255.3
16     47,415  9,466      7,363.3
=====  ======  =========  ==========

A processing element costs about 1,650 cells and 390 registers. The rest of
the tile (merge unit 9,200, tests 6,100, controller 3,700, min tree 2,100,
configuration and edge registers) is about 19,700 cells whatever SLOTS is.

SLOTS = 11 gives 38,236 cells, 0.6% above the plan, against 2.7% below at 10
and 5.6% above at 12. We chose 11. The feeders keep the same number of entries,
so the top's jet buffers shrink from 16 to 11 constituents each. Jets of more
than 11 constituents keep their 11 hardest and are flagged truncated. The
16-constituent jets of the workload are therefore all truncated, and a tile
runs 9 merges for them instead of 14.

The top's own logic was 31,131 cells with 16 entries a feeder, against the
planned 22,000. With 11 entries a feeder it came to 22,894 cells at commit
54bca57, and to 22,965 in sign-off's count at the frozen RTL, 4% over the
plan and well under the ceiling of 44,000.

==========  ===============  ==============
level       16 slots         11 slots
==========  ===============  ==============
tile        47,415           38,065
top's own   31,131           22,965
==========  ===============  ==============

The 11-slot tile placed, routed and signed off at 712.7 ps (runs 15 and 25).
