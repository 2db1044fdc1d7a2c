# Rainy-DTF

Rainy-DTF is the boosted di-tau finder of a Level-1 trigger correlator ASIC: a
hard macro in ASAP7 that takes one event of eight jets every 630 cycles of a
1.403 GHz clock, clusters the hardest constituents of each jet down to two
subjets by the exclusive kT algorithm, tests them for charged prongs, mass and
separation, and returns one 64-bit result word a jet. It is built from eight
hardened `dtf_tile` blocks, each with its own SRAM, over a strip of the top's
own logic along the south edge.

![routed macro](runs/rainy_dtf_routed.png)

Both levels pass their whole sign-off runs: the tile `dtf_tile` (SIGNOFF PASS,
run 25) and the top `rainy_dtf` with its eight tiles (SIGNOFF PASS, run 26),
and the project's own checks pass on the same layouts. A single `make signoff`
from a clean checkout has not been run yet. The RTL was frozen at commit
b715ae5. Nothing stands in `signoff/pending`.

## Status

Figures are from the runs named in `runs/table.rst`, on the commits named.
Timing and power that involve the SRAM rest on its typical-only model and are
estimates.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 25, 49f0b1d |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 26, 0e9c7f3 |
| core clock, tile | 712.7 ps at SS, hold at FF | setup +21.5 ps, hold +9.0 ps | run 25, 49f0b1d |
| core clock, top | 712.7 ps at SS, hold at FF | setup +5.9 ps, hold +10.3 ps | run 26, 0e9c7f3 |
| flat timing, top with tiles | no negative slack | setup +11.1 ps at SS, hold +8.9 ps at FF | make checks, 38750b9 |
| tile cells | about 38,000, at most 76,000 | 38,065 at SLOTS = 11 | run 25, 49f0b1d |
| top's own cells | about 22,000, at most 44,000 | 22,965 | run 26, 0e9c7f3 |
| jet latency, 16 constituents | 520 cycles | 302 cycles | bench workload, 49f0b1d |
| merge interval | 32 cycles | 26 cycles | bench workload, 49f0b1d |
| event interval, sustained | 630 cycles | 274 cycles | bench workload, 49f0b1d |
| idle power | at most 15% of full load | 7.2% (64.7 mW full load) | make checks, 38750b9 |
| two 8-constituent jets an event | at most 35% of full load | 27.2% | make checks, 38750b9 |
| flip-flops behind clock gates | at least 90% | 99.6% | make checks, 38750b9 |
| SLVT cells | at most 35% | 13.0% | make checks, 38750b9 |
| static IR drop, tile and top | 2.5% per rail | 0.95% (VDD), tile 0.20%, top 0.80% | make checks on runs 25 and 26 |
| die | rectangle of about 2.5:1 | 506.3 x 196.1 um (2.58:1) | run 19 |
| channels between tiles | at most 10 um | 8.64 and 9.72 um | run 19 |
| coverage, lines and branches | 90% each | tile 99.7% and 98.5%, top 99.8% and 98.9% | runs 25 and 26 |
| mutants caught | 85% of 30, 70% of 20 in control | tile 90% and 75%, top 90% and 95% | runs 25 and 26 |

The run table is `runs/table.rst`, with a record of each run that decided
something.

## Known weaknesses

- Three mutants of the tile's nearest-neighbour comparisons survive (run 25).
  They change results only when distances tie or nearly tie in slots 7 to 10,
  and no vector places ties there yet.
- Four mutants of the top survive (run 26). Each was traced and changes no
  port: a q register's reset-time gate enable, an unreachable saturation
  threshold of the phi divider, an extra rebuild pass that only costs power,
  and a one-cycle later hand-over of an empty jet.
- The bench holds merge_interval to at most 32 cycles, with no lower bound,
  because the specification states none.
- The input unit's refusal flag has no reset, so that an event in the first
  cycle after ``rst_n`` rises still raises ``out_drop``. The four-state run
  shows no unknown control output after reset.
- The synthesized tile netlist stalls at its first jet in Verilator with the
  kit's renamed cell models, while the simulator of the project and sign-off's
  gate simulation run it correctly. The cause was not found.
- The place-and-route tool's timer, with ``scan_en`` held by case analysis,
  timed one tile path 118 ps slower than OpenSTA. Flat timing is therefore
  done in OpenSTA, and the flow's reports may be pessimistic there.
- Top and tile timing and power through the SRAM rest on its typical-only
  model, so they are estimates.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, sign-off's checks of the sources, the
bench, its coverage and its mutants at both levels, the flow at full size
through detailed routing at both levels, the floorplan and scan targets,
sign-off's early checks of each placed level, the unit benches (`make unit`),
and the proof that each routed netlist equals the RTL. A run on a clean clone
took 17 minutes on this machine's 15 cores. `make all` builds both levels to
GDS and their views, `make views` writes the hand-off views, and `make signoff`
rebuilds everything and runs the whole sign-off and the project's own checks
(`make checks`).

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
