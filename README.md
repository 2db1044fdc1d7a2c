# Rainy-DTF

Rainy-DTF is the boosted di-tau finder of a Level-1 trigger correlator ASIC: a
hard macro in ASAP7 that takes one event of eight jets every 630 cycles of a
1.403 GHz clock, clusters the hardest constituents of each jet down to two
subjets by the exclusive kT algorithm, tests them for charged prongs, mass and
separation, and returns one 64-bit result word a jet. It is built from eight
hardened `dtf_tile` blocks, each with its own SRAM, over a strip of the top's
own logic along the south edge.

![routed macro](runs/rainy_dtf_routed.png)

The design is **not signed off**. What is open stands in `signoff/pending` and
in the table below.

## Status

Figures are from the runs named, on the commit named. Figures that involve the
SRAM rest on its typical-only model and are estimates.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 712.7 ps | tile setup +21.5 ps, hold +9.0 ps | tile sign-off, 54bca57 |
| tile cells | about 38,000 (76,000 at most) | 37,990 (SLOTS = 11) | tile sign-off, 54bca57 |
| top cells | about 22,000 (44,000 at most) | 22,973 | synthesis, see runs/ |
| jet latency, 16 constituents | 520 cycles | 302 cycles | bench workload, 54bca57 |
| merge interval | 32 cycles | 26 cycles | bench workload, 54bca57 |
| event interval, sustained | 630 cycles | 274 cycles | bench workload, 54bca57 |
| tile sign-off | SIGNOFF PASS | 27 checks pass; mutants 25 of 30 and record open | tile sign-off, 54bca57 |
| top sign-off | SIGNOFF PASS | see runs/ | -- |

The run table is `runs/table.rst`, with a record of each run that decided
something.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, sign-off's checks of the sources, the
bench, its coverage and its mutants at both levels, the flow at full size through detailed
routing at both levels, the floorplan and scan targets, sign-off's early
checks of each placed level, and the proof that each routed netlist equals
the RTL. A run took 18 minutes on this machine's 15 cores. `make all` builds both levels to GDS and their
views, `make views` writes the hand-off views, and `make signoff` rebuilds
everything and runs the whole sign-off and the project's own checks (`make
checks`).

The project needs the installed `signoff` command and the tools listed with
their versions in `tools/README.rst`. Build results go to `build/`, which is
never committed.

## Contents

| folder | content |
| --- | --- |
| `doc/` | specification, interface, floorplan, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches, SRAM model |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by the model and the tile vector generator |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks and the regression driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | tool-specific make rules and scripts |
| `runs/` | run table, run records and layout pictures |
