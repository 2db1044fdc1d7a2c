# Rainy-DTF

Rainy-DTF is the boosted di-tau finder of a Level-1 trigger correlator ASIC: a
hard macro in ASAP7 that takes one event of eight jets every 630 cycles of a
1.403 GHz clock, clusters the hardest constituents of each jet down to two
subjets by the exclusive kT algorithm, tests them for charged prongs, mass and
separation, and returns one 64-bit result word a jet. It is built from eight
hardened `dtf_tile` blocks, each with its own SRAM, over a strip of the top's
own logic along the south edge.

![routed macro](runs/rainy_dtf_routed.png)

Release 1.1 is commit 20fcb86. It holds the power targets at the
specification's corner, SS 0.63 V 100 C, where release 1.0 (c3325b8, tag
v1.0) read partial load at 41.9% and idle load at 28.4% of full load, against
27.3% and 10.2% at TT. Synthesis now maps to RVT wherever the clock leaves
room, a recovery stage after routing moves cells with setup slack to higher
threshold voltages, and the tile's ports and the input unit stop their clocks
while no request is in flight. On a clean checkout of 20fcb86, `make signoff`
rebuilt both levels to GDS and signed both off (run 46): `dtf_tile` and
`rainy_dtf` with its eight tiles each gave SIGNOFF PASS, and every check of
the project's own passed. The release runs on the same layouts (`signoff run
signoff/NAME.toml --release`, runs 47 and 48) gave SIGNOFF PASS at both
levels. Later commits add run records and documents only. Nothing stands in
`signoff/pending`. Tag v1.0 still builds: `make all` on a clean clone of it
built both levels to GDS and their views.

## Status

Figures are from the runs named, which `runs/table.rst` lists with a record
of each. Power is judged at SS and given at TT beside it. Timing and power
that involve the SRAM rest on its typical-only model and are estimates.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | runs 46 and 47 (release), 20fcb86 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | runs 46 and 48 (release), 20fcb86 |
| core clock, tile | 712.7 ps at SS, hold at SS and FF | setup +12.1 ps, hold +11.4 ps | run 46, 20fcb86 |
| core clock, top | 712.7 ps at SS, hold at SS and FF | setup +6.7 ps, hold +8.6 ps | run 46, 20fcb86 |
| flat timing, top with tiles | no negative slack | setup +11.3 ps at SS, hold +8.3 ps at FF | run 46 (`make checks`), 20fcb86 |
| tile cells | about 38,000 | 41,501 at SLOTS = 11, 9% over with RVT synthesis | run 46, 20fcb86 |
| top's own cells | about 22,000 | 23,571 | run 46, 20fcb86 |
| jet latency, 16 constituents | 520 cycles | 302 cycles | run 46 (bench `workload`), 20fcb86 |
| merge interval | 32 cycles | 26 cycles | run 46 (bench `workload`), 20fcb86 |
| event interval, sustained | 630 cycles | 274 cycles | run 46 (bench `workload`), 20fcb86 |
| idle power | at most 15% of full load | 14.0% of 28.49 mW at SS (6.4% of 33.01 mW at TT) | run 46 (`make checks`), 20fcb86 |
| two 8-constituent jets an event | at most 35% of full load | 30.4% at SS (24.2% at TT) | run 46 (`make checks`), 20fcb86 |
| flip-flops behind clock gates | at least 90% | 99.8% | run 46 (`make checks`), 20fcb86 |
| SLVT cells | at most 35% | 2.2% | run 46 (`make checks`), 20fcb86 |
| static IR drop, tile and top | 2.5% per rail | VDD 0.62% (tile 0.15% + top 0.48%), VSS 0.66% (tile 0.16% + top 0.50%) | run 46 (`make checks`), 20fcb86 |
| die | at most 98,000 um2, about 2.5:1, long edge south | 492.480 x 198.288 um, 97,653 um2, 2.48:1 | run 46, 20fcb86 |
| tile | at most 10,050 um2, 68% at the start | 115.776 x 86.400 um, 10,003 um2, 68% | run 46, 20fcb86 |
| top's strip | 62% at the start | 14.04 um at 62% | run 46, 20fcb86 |
| channels between tiles | at most 10 um | 8.64 and 9.72 um | run 46, 20fcb86 |
| pins | south edge, inputs west of outputs, recorded order | as recorded in `doc/pin_order.rst` | `make check-floorplan`, 20fcb86 |
| coverage, lines and branches | 90% each | tile 99.7% and 98.5%, top 99.8% and 98.9% | run 46, 20fcb86 |
| mutants caught | 85% of 30, 70% of 20 in control | tile 90% and 80%, top 90% and 95% | run 46, 20fcb86 |

Full, partial and idle load are defined in the specification (Power): one
event every 630 cycles of eight 16-constituent jets, of two 8-constituent jets
and six empty ones, and of none. `doc/power.rst` breaks each down by unit, by
kind and by threshold voltage. Standard-cell leakage at SS is 2.51 mW at idle,
against 8.08 mW in release 1.0 (run records Power at the specified corner).

## Open items and known weaknesses

- The tile has 41,501 cells after synthesis, against about 38,000 in the
  plan and 38,007 in release 1.0. RVT cells drive less, so synthesis adds
  cells to meet the clock. Its outline and die did not change.
- Setup slack was spent on leakage. The recovery stage keeps 15 ps at SS in
  the tile's flow and 30 ps at the top's, whose timer reads the long clock
  paths to the feeders up to 17 ps earlier than sign-off. Sign-off read the
  tile at +12.1 ps and the top at +6.7 ps (run 46).
- The tile's ungated clock tree holds about forty buffers in chains that
  delay its free-running flip-flops and gate inputs to the latency of the
  gated trees. They switch at idle (design review item P3).
- Seven mutants of the tile survive (run 46), the same as in run 34, each
  traced in a simulation with the mutant applied by hand:
  - mutant 102 corrupts the merge-interval field of the result word
    (`res_data[59:54]` reads 1 instead of 26 on every jet with two or more
    merges). The bench checks that field only against its upper bound of 32
    cycles, because the specification states no lower bound. A lower bound of
    22 cycles for jets of four or more constituents, which the merge unit's
    21-cycle division sets, would catch it. This is open.
  - mutants 5 and 105 (slot 10's tree key bit, slot 9's offered flag) changed
    no result word in any bench run or in 60,000 tie-heavy jets of a
    register-level emulation. The third nearest-neighbour mutant, in slot 7,
    is now caught by the bench run `ties`.
  - mutants 21 and 110 keep a divider's `running` flag set, which never brings
    its count to the finishing value without a start. Mutant 27 drops a bit of
    the phi divider's range test that no operand reaches (at most 67,072,002,
    below 2^26). Mutant 99 leaves the min tree's first stage unclocked during
    reset, and every reader samples it only after a start.
- Four mutants of the top survive (run 46), the same as in run 34. Each was
  traced and changes no port: a q register's reset-time gate enable, an
  unreachable saturation threshold of the phi divider, an extra rebuild pass
  that only costs power, and a one-cycle later hand-over of an empty jet.
- The input unit's refusal flag has no reset, so that an event in the first
  cycle after `rst_n` rises still raises `out_drop`. The four-state run shows
  no unknown control output after reset.
- Verilator 5.046 runs the kit's flip-flop models out of order where a
  flip-flop drives a clock gate's enable, so a gate-level tile stalls there.
  It is a fault of that simulator, not of the design (`tools/README.rst`,
  smallest case `tests/cases/gate_race_tb.sv`). The project runs netlists in
  its own simulator, and sign-off builds its gate simulation from Liberty.
- Timing and power through the SRAM rest on its typical-only model, so they
  are estimates. The SRAM is a black box in the GDS.
- The RTL changed twice after the freeze at b715ae5: to stop a tile's core
  clock while its result waits (design review item L1), and to gate the
  tile's port registers and the input unit's stream registers at idle (item
  P2).

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, sign-off's checks of the sources, the
bench, its coverage and its mutants at both levels, the flow at full size
through detailed routing at both levels, the floorplan and scan targets,
sign-off's early checks of each placed level, the unit benches (`make unit`),
and the proof that each routed netlist equals the RTL. A run of `.ci/run` on a
clean clone of db1fe83 with an empty home folder passed all ten steps in
20 min 17 s on this machine's 15 cores, beside a sign-off run. `make all` builds both
levels to GDS and their views, `make views` writes the hand-off views (GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of each
mode), and `make signoff` rebuilds everything and runs the whole sign-off of
each level and the project's own checks (`make checks`).

We keep `build/` as a link to a folder outside the checkout, for example
`ln -s /var/cache/rainy-dtf/build build`, so that a fresh clone starts empty.
The project needs the installed `signoff` command and the tools listed with
their versions in `tools/README.rst`, which also says which tool runs each
step. Build results are never committed.

## Contents

| folder | content |
| --- | --- |
| `doc/` | specification, interface, floorplan, integration notes, pin order, port timing, power, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches, SRAM model |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by the model and the tile vector generator, and the gate-level ordering case |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks, the document tables and the regression driver |
| `signoff/` | sign-off configurations and locked limits |
| `tools/` | tool-specific make rules and scripts, versions and tool notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
