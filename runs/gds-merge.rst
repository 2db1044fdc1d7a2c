The top's GDS merge and the tile's cell
=======================================

The top's LVS and DRC failed on the tile's cell in ``build/rainy_dtf/final.gds``:

::

  FAIL  lvs          1 of 3 items passed, 251 s
          fail gds/cells: 1 cells differ between the GDS and the database: dtf_tile is not drawn as in its library

In the merged top, ``dtf_tile`` held 2,283 instances against the 555,826 of the
tile's own GDS. Its V2, V3 and V4 layers (25/0, 35/0 and 45/0) were empty, and
25 layers differed from the tile's own GDS by XOR. The tile's own wires and pins
were intact.

Cause
-----

``flow/gds.py`` reads the top's DEF and takes every macro's layout from the GDS
files, the tile's from ``build/dtf_tile/final.gds``. The tile brings its own
copies of the kit's cells and of the vias that both DEFs define. These names
already exist in the top, so the copies come in as ``NAME$1`` (140 of them, 131
cells and 9 vias). Each copy was drawn exactly as its original, and the merge
then moved its instances with ``parent.inst().cell_index = ...``.
``ParentInstArray.inst()`` returns a detached copy of the inverse instance, so
that assignment changed nothing. ``delete_cell()`` then removed each copy
together with all 553,543 of its instances in the tile. What was left were the
tile's wires, the SRAM, and the 17 kinds of kit cell and 3 vias that the top
does not use itself, which kept their names because no original existed.

Fix
---

- The copies that are drawn like their originals are collected first. One pass
  over the instances of each parent cell then points them at the original
  through the parent's own ``Instance`` objects. The copies are deleted in one
  call, and the merge stops if any of them is still placed.
- A new block check follows the merge. Each block taken from a GDS file (a top
  cell there with cells below it) is compared with that file, flat, by an XOR
  on every layer and datatype in 25 um tiles on 4 threads, and by its labels
  (text and position) and its extent. Any difference fails the merge and lists
  the layers.
- The Makefile is unchanged. The top's GDS stage was rebuilt alone with
  ``make -o build/dtf_tile/final.gds gds-top``, which leaves the tile's GDS
  unchanged. The stage took 1 min 27 s.

The merge now ends with:

::

  gds.py: dtf_tile matches build/dtf_tile/final.gds
  gds.py: wrote build/rainy_dtf/final.gds, top cell rainy_dtf, 195 cells below it

Run on the old merged GDS, the block check reports 29 layers that differ, labels
included. The other 195 cells of the new GDS (the top cell, its vias and the
kit's cells) match the old GDS in shapes, labels and instances.

Before and after
----------------

The sign-off figures before the fix come from a whole run on 8 cores, and those
after it from the runs below on 4 cores. Both ran the DRC deck on 204 of the
die's 1,020 windows.

=============================================  ======================  ======================
figure                                         before                  after
=============================================  ======================  ======================
instances in the top's ``dtf_tile``            2,283                   555,826
layers differing from the tile's GDS (XOR)     25                      0
V2, V3, V4 shapes in the top's ``dtf_tile``    0, 0, 0                 201,348, 63,306, 28,169
lvs ``gds/cells``                              1 cell differs          0 cells differ
lvs ``opens``, ``shorts``, ``ports``           not traced              0 of 41,245, 0, 0 of 251
drc rules failed                               9, and ``gds/cells``    0
drc markers in stock rules (not judged)        89,269 in 16 rules      124,642 in 14 rules
=============================================  ======================  ======================

The sign-off runs after the fix were:

::

  signoff run signoff/rainy_dtf.toml --only lvs,drc -j 4 --out build/gdsfix/signoff-top
  signoff run signoff/dtf_tile.toml --only lvs,drc -j 4 --out build/gdsfix/signoff-tile

At the top, drc passed 3 of 3 items in 2,028 s. Lvs passed all its 7 checks in
323 s and failed only its open-item row (``rainy_dtf:lvs`` in
``signoff/pending``), under which nothing fails now.

The tile's own GDS is unchanged (the same file as before the fix), and its lvs
(7 of 7, 70 s) and drc (3 of 3, 364 s) passed again.

Still open
----------

- The row ``rainy_dtf:lvs`` has to leave ``signoff/pending``.
- The tile's GDS key includes ``flow/gds.py``, so the next plain ``make`` will
  stream the tile again. A trial stream with the new script differed from the
  signed-off file only in the GDS timestamp records (BGNLIB and 161 BGNSTR), but
  the file's hash will change, and the tile's sign-off and the top's merge must
  then be run again.
- The top's DRC ran on 204 of the die's 1,020 windows, and its LVS traces the
  tile only to its pins.
