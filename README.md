# Rainy-DTF

Rainy-DTF is the boosted di-tau finder of a Level-1 trigger correlator ASIC: a
hard macro in ASAP7 that takes one event of eight jets every 630 cycles of a
1.403 GHz clock, clusters the hardest constituents of each jet down to two
subjets by the exclusive kT algorithm, tests them for charged prongs, mass and
separation, and returns one 64-bit result word a jet. It is built from eight
hardened `dtf_tile` blocks, each with its own SRAM, over a strip of the top's
own logic along the south edge.

![routed macro](runs/rainy_dtf_routed.png)

Release 1.5 is commit 63d6119 (tag v1.5). Each tile now keeps the last whole
configuration broadcast in a copy of its own, so that a jet whose load meets
a later broadcast under way is judged against the last whole one, and a value
committed twice or after a core reset is no longer lost at a tile (design
review item C4). The bench gained the run `recommit` and the tile's unit bench
two sets that race a broadcast against a load, all of which fail on release
1.4's tile. The flow now fails each level's final report on negative setup at
SS or negative hold at SS or FF that `signoff/pending` does not list. Both
levels were laid out again. On a clean checkout of 8950bde beside the locked
limits, `make signoff` rebuilt both levels and signed both off (run 100, 62
min): `dtf_tile` and `rainy_dtf` gave SIGNOFF PASS, `lock` included, and every
check of the project's own passed. Commit 63d6119 adds to 8950bde only documents,
the figures that run 100 recorded and the proof of top mutant 10, which `make
signoff` does not run. The release runs at 63d6119 (`signoff run
signoff/NAME.toml --release`, runs 101 and 102) gave SIGNOFF PASS at
both levels, the recorded figures included. The top keeps +7.7 ps of setup at sign-off, below its aim
of 15 ps, because the router took two late feeder nets round the crowded mouth
of the channel beside tile 6 (run record Release 1.5).

Release 1.4 (200277c, tag v1.4) added 504 spare cells to each level (floorplan
notes, Spare cells; integration notes, Metal-only fixes), stated the input
transition at which every input budget holds in the hand-off views, and moved
every path below the slack its level keeps at sign-off to lower threshold
voltages after the leakage recovery (run record Release 1.4).

Release 1.3 (f5f3308, tag v1.3) left RTL, bench and limits of release 1.2 as they were and redesigned the clock structure of both levels. The
tile's clock gates are sized to their registers, which takes its insertion
delay at SS from 252.0 to 239.3 ps and its clock buffers from 555 to 431. The
top's registers are clocked by what they talk to: those that capture from the
tiles on the tiles' time, the rest about 30 ps ahead, and the stream inputs
are held to the later of the top's and the whole macro's mean clock arrival.
The top's registers sit at 395.6 ps on the mean against 428.7 ps, and the
top's setup slack at sign-off is +16.9 ps against +6.7 ps. The flow extracts
each routed level as sign-off does, so that the two timers read the same
clock arrival at every register within 0.2 ps, and the recovery margins
follow from the slack each level keeps: 15 ps in the tile and 17 ps at the
top, where the top kept 30 ps. On a clean checkout of 08a7cfb beside the locked limits,
`make signoff` rebuilt both levels to GDS and signed both off (run 75,
57 min): `dtf_tile` and `rainy_dtf` with its eight tiles each gave SIGNOFF
PASS, `lock` included, and every check of the project's own passed, flat
timing across the hierarchy included. Commit f5f3308 adds to 08a7cfb only the
run record and the figures that run 75 recorded. The release runs on the
same layouts at f5f3308 (`signoff run signoff/NAME.toml --release`, runs 76
and 77) gave SIGNOFF PASS at both levels, the recorded figures included.
Nothing stands in `signoff/pending`. The run record Clock structure and timer correlation
gives every run and a table of release 1.3 against release 1.2.

Release 1.2 (7836c18, tag v1.2) closed gaps in verification on the layouts of
release 1.1: the bench derives the merge-interval field of every result word
from the specification's merge schedule, checks the fixed latency of an empty
jet's result, and six of the surviving mutants are proved unobservable
(`make proofs`).

Release 1.1 holds the power targets at the specification's corner, SS 0.63 V
100 C, where release 1.0 (c3325b8, tag v1.0) read partial load at 41.9% and
idle load at 28.4% of full load. Synthesis maps to RVT wherever the clock
leaves room, a recovery stage after routing moves cells with setup slack to
higher threshold voltages, and the tile's ports and the input unit stop their
clocks while no request is in flight.

## Status

Figures are from the runs named, which `runs/table.rst` lists with a record
of each. Power is judged at SS and given at TT beside it. Timing and power
that involve the SRAM rest on its typical-only model and are estimates.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | runs 100 and 101 (release) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | runs 100 and 102 (release) |
| core clock, tile | 712.7 ps at SS, hold at SS and FF | setup +15.0 ps at SS, hold +11.7 ps at FF (+14.8 and +9.0 ps) | run 100 |
| core clock, top | 712.7 ps at SS, hold at SS and FF | setup +7.7 ps at SS, hold +8.0 ps at FF (+15.8 and +7.5 ps) | run 100 |
| flat timing, top with tiles | no negative slack | setup +6.7 ps at SS, hold +25.1 ps at SS and +8.0 ps at FF (+14.8, +31.4, +9.0 ps) | run 100 (`make checks`) |
| clock latency at SS | -- | tile 240.0 ps, top's registers 401.0 ps, port registers within 17.0 ps of their mean | run 100 |
| clock power, tiles and top | -- | 8.68 mW at SS and 10.86 mW at TT at full load (9.14 and 11.45 mW) | run 100 (`make checks`) |
| tile cells | about 38,000 | 41,286 at SLOTS = 11, 9% over with RVT synthesis; 45,394 placed with 504 spares | run 100 |
| top's own cells | about 22,000 | 23,571; 39,046 placed with 504 spares | run 100 |
| jet latency, 16 constituents | 520 cycles | 302 cycles | run 100 (bench `workload`) |
| merge interval | 32 cycles | 26 cycles, from the bench's schedule and equal to every jet's field | run 100 (bench `workload`) |
| event interval, sustained | 630 cycles | 274 cycles | run 100 (bench `workload`) |
| idle power | at most 15% of full load | 14.1% of 25.45 mW at SS (6.7% of 29.63 mW at TT) | run 100 (`make checks`) |
| two 8-constituent jets an event | at most 35% of full load | 30.3% at SS (24.3% at TT) | run 100 (`make checks`) |
| leakage at idle, SS | not above release 1.1's 2.51 mW | 2.17 mW (2.00 mW) | run 100 (`make checks`) |
| flip-flops behind clock gates | at least 90% | 99.8% | run 100 (`make checks`) |
| SLVT cells | at most 35% | 1.4% (1.1%) | run 100 (`make checks`) |
| static IR drop, tile and top | 2.5% per rail | VDD 0.58% (tile 1.00 mV + top 3.08 mV), VSS 0.60% (tile 0.96 mV + top 3.25 mV) | run 100 (`make checks`) |
| die | at most 98,000 um2, about 2.5:1, long edge south | 492.480 x 198.288 um, 97,653 um2, 2.48:1 | run 100 |
| tile | at most 10,050 um2, 68% at the start | 115.776 x 86.400 um, 10,003 um2, 68% | run 100 |
| top's strip | 62% at the start | 14.04 um at 62% | run 75 |
| channels between tiles | at most 10 um | 8.64 and 9.72 um | run 75 |
| pins | south edge, inputs west of outputs, recorded order | as recorded in `doc/pin_order.rst` | `make check-floorplan` in the CI run of 08a7cfb |
| coverage, lines and branches | 90% each | tile 99.7% and 98.5%, top 99.8% and 99.0% | run 100 |
| mutants caught | 85% of 30, 70% of 20 in control | tile 90% and 85%, top 87% and 100%; seven more survivors proved unobservable | run 100; `make proofs` |
| spare cells | -- | 504 a level in 36 clusters, RVT, none used | run 100 |
| input transition of the hand-off views | -- | 320 ps at the macro, 108 ps at the tile (73 ps) | run 93 (`make input-limits`) |

Runs 100 to 102 are of release 1.5's sources: run 100 ran at 8950bde, runs
101 and 102 at the release commit. Figures in brackets are release 1.4's (run
89). The strip and the channels come from the floorplan, which release 1.5 did
not change.

Full, partial and idle load are defined in the specification (Power): one
event every 630 cycles of eight 16-constituent jets, of two 8-constituent jets
and six empty ones, and of none. `doc/power.rst` breaks each down by unit, by
kind and by threshold voltage. Standard-cell leakage at SS is 2.17 mW at
idle (run 100), against 2.51 mW in release 1.1 and 8.08 mW in release 1.0 (run
records Power at the specified corner).

## Open items and known weaknesses

- Spare cells are placed in both levels (floorplan notes, Spare cells), but
  no metal-only fix has been made on them, so the procedure in the
  integration notes has not been tried.
- The tile has 41,286 cells after synthesis, against about 38,000 in the
  plan and 38,007 in release 1.0. RVT cells drive less, so synthesis adds
  cells to meet the clock. Its outline and die did not change.
- The top's registers lead the tiles' by about 30 ps, so the whole macro's
  mean clock arrival, from which flat timing counts the port budgets, lies at
  432.2 ps at SS in the flow, 30.8 ps after the top's own (401.4 ps), from
  which the top's sign-off and the views count them (run 93). The flow holds the stream inputs
  to the later of the two; with the earlier reference alone, flat timing
  failed by 2.19 ps on `in_valid` (run 71).
- The recovery margins are 15 ps in the tile and 17 ps at the top, from the
  slack each keeps at sign-off (specification, Power). Register paths read
  within 0.2 ps of sign-off, but input port paths up to 1.6 ps apart, in
  either direction, since each timer names as the budgets' reference another
  of the registers that lie equally near the mean clock arrival, whose late
  and early arrivals differ by up to 1.2 ps (run 78). The inputs keep over
  25 ps at sign-off. After the recovery a speed-up moves cells on paths below
  the kept slack to lower threshold voltages.
- The top reads +7.7 ps of setup at SS at sign-off (run 100) and +7.6 ps
  in the flow's final report, below its aim of 15 ps. On the tile's new
  views the detailed router took two late nets from feeder 6 to tile 6 round
  the crowded mouth of the channel beside tile 6, 242 and 238 um of wire for
  pins 47 and 52 um apart, and the route stage read -95.6 ps. The speed-up
  can't lift that path, whose cells are SLVT already, and the repair after
  the swaps stops at its margin of 10 ps. A fresh global route, a repair
  aimed at 15.2 ps, more congestion rounds, half density at the channel
  mouths and bounded lengths for the late nets of the global route were
  tried and not kept (run record Release 1.5, runs 94 to 98).
- Idle load is 14.1% of full load at SS and leakage 2.17 mW, against the
  aims of 13% and 1.8 mW. Leakage rose from 2.00 mW with the top's SLVT
  cells, 2,341 against 1,383 (run 93). A last recovery step to the kit's SRAM threshold
  voltage raised leakage to 2.20 mW, since the layouts it changed needed more
  SLVT cells (run 88), and was not kept. Synthesis does not use that flavour.
- The top's port registers lie within 17.0 ps of their mean clock arrival
  at sign-off, against a limit of 35.6 ps (run 100).
- The aims of fewer stages, less spread and less clock power at the top's
  own registers were not met. They still take ten to thirteen stages, their
  spread is 85.8 ps against 17.2 ps, which holds the lead, the top's clock
  buffers are 315 against 289, and the top's own clock power rose from 1.15
  to 1.34 mW at TT (run 75) with the lead and offsets: their
  insertion follows the tiles' clock pins plus the tiles' insertion, less the
  lead, which the collector's paths and the port-skew limit bound at about
  40 ps (floorplan notes, Clock trees).
- The tile's ungated clock branch holds 14 buffers that delay five
  free-running flip-flops and three gates to the gated trees' latency (design
  review item P3). Hanging the five flip-flops on the branch's first free
  buffer removed six buffers a tile and 0.12 mW at SS idle, but clocked the
  port registers ``ack_in`` and ``reset_port_n`` 74 ps ahead of the mean,
  against sign-off's port-skew limit of 35.6 ps, so it was not kept (run 87).
- The hand-off Liberty views limit the transition at the data inputs to
  320 ps at the macro and 108 ps at the tile, the largest at which every
  input budget holds on the routed layout at SS and FF (`make input-limits`,
  integration notes, Input transition). The port timing tables read the
  inputs within it, `wr_en` at +0.2 ps of setup margin at the tile's limit.
  The views that the layouts read carry no such limit, and the clock inputs
  have none.
- The equivalence checker proved none of the surviving mutants equal
  (`tools/README.rst`): tile 5, 21, 27, 99 and 110 ended without an answer and
  top 6 can't be judged with the tiles as black boxes, so the SymbiYosys
  proofs stand. Its counterexample for tile 105 needs a `jet_count` of 12 or
  more, which the interface does not allow, and a replay with the count held
  at 11 shows no difference.
- Three mutants that sign-off's check reports as survivors have neither a
  killing test nor a proof, only a trace (run record Release 1.2):
  - tile mutant 105 (slot 9 is never offered a tree result) changed no output
    in any cycle of 22,334 jets run beside the original tile
    (`scripts/trace_tile_105.sh`). The invariant that makes the offer
    redundant spans all eleven slots and was not proved. A proof over the
    original and the mutant tile side by side (`formal/tile_105`,
    `make proof-tile_105`) takes tile 5's rule that a jet counts at most 11
    constituents, holds `scan_en` low, starts from zeros and gives both
    macros one free read data. Every engine tried, with timeouts of 420 s
    and 1,140 s, ended undecided, the proof and its bad twin alike
    (`tools/README.rst`),
    so neither the mutant nor the harness is settled. It is not in
    `make proofs`.
  - top mutant 2 (slot 1's q in tile 6 is not cleared during reset) can take
    the slot's stale q into the controller's first operand register during a
    core reset in the load phase, which the earlier reason for it missed. That
    register is cleared at the next reset edge. Whether the tests unit carries
    the value to a port was not proved. Every output of the macro was equal
    at every core clock edge of the eleven bench runs
    (`scripts/trace_top.sh`). The controller task of `formal/top_2` was run
    again and still fails: the property engine reached a counterexample in
    frame 7 after 486 s, and the run then ended in ERROR because the trace
    could not be converted (an assertion in Yosys's witness reader).
  - top mutant 25 (an invalid slot taken as affected) adds a rebuild pass that
    ends within the merge schedule and that only the invalid slot captures.
    Every output was equal at every core clock edge of the eleven bench runs.
    It has no proof harness yet.
- Tile mutants 5, 21, 27, 99 and 110 and top mutants 6 and 10 are proved
  unobservable (`make proofs`), each with its bad twin caught. The proofs hold
  `scan_en` low. Tile 5 assumes the interface rule that a jet counts at most 11
  constituents, proved of the feeder. Tile 21, 27 and 110 and top 6 and 10
  start from zeros, as sign-off's check does. Tile 99 takes reads of slots 11
  to 15, which the RTL leaves undefined, as 0. Sign-off's mutant figures count
  none of these proofs.
- The top's draw on release 1.5's sources numbers its survivors 2, 5, 10 and
  25. Top 5 is release 1.4's top 6, the same change to the same divider, and
  its proof `top_6` still passes. Top 10 is new among the survivors. It makes
  column 1 of the collector tag jet 0 from the west as jet 1, and a column's
  jet number is only compared with 2c + 1 and the last column's with 7, so
  the tag never changes a grant or `out_last`. Its proof `top_10` compares
  the original and the mutant collector on free tile results and resets, the
  acknowledges to the tiles included.
- The input unit's refusal flag has no reset, so that an event in the first
  cycle after `rst_n` rises raises `out_drop`, but only where its synchronizer
  takes the rise at the first edge. Taken an edge later, the event is dropped
  without `out_drop`. The four-state run shows
  no unknown control output after reset.
- Verilator 5.046 runs the kit's flip-flop models out of order where a
  flip-flop drives a clock gate's enable, so a gate-level tile stalls there.
  It is a fault of that simulator, not of the design (`tools/README.rst`,
  smallest case `tests/cases/gate_race_tb.sv`). The project runs netlists in
  its own simulator, and sign-off builds its gate simulation from Liberty.
- Timing and power through the SRAM rest on its typical-only model, so they
  are estimates. The SRAM is a black box in the GDS.
- The bench can't tell whether a load in the cycle right after a marked last
  word takes the pending copy, since the ports don't show the cycle in which
  a load starts. A tile whose loads always take the latest copy passes every
  test.
- The tile's unit bench runs at SLOTS = 11 only. At SLOTS = 16 its merge
  schedule of 26 cycles fails on full jets, which take 27 cycles, as the
  specification's merge schedule allows.
- The RTL changed three times after the freeze at b715ae5: to stop a tile's
  core clock while its result waits (design review item L1), to gate the
  tile's port registers and the input unit's stream registers at idle (item
  P2), and to keep the tile's last whole configuration broadcast in a copy of
  its own (item C4).

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, sign-off's checks of the sources, the
bench, its coverage and its mutants at both levels, the flow at full size
through detailed routing at both levels, whose final report fails on negative
setup at SS or negative hold at SS or FF that `signoff/pending` does not list, the floorplan and scan targets,
sign-off's early checks of each placed level, the unit benches (`make unit`),
the proofs of the mutants (`make proofs`), and the proof that each routed
netlist equals the RTL. A run of `.ci/run` on a clean clone of 63d6119 with an
empty home folder passed all eleven steps in 19 min 28 s on this machine's 15
cores, the proofs taking 6 min 23 s of it, while a sign-off run shared the
machine. `make all` builds both
levels to GDS and their views, `make views` writes the hand-off views (GDS,
LEF, Liberty at SS, TT and FF with the input transition limit, netlist, SPEF
and the constraints of each mode at each corner), and `make signoff` rebuilds everything and runs the whole sign-off of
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
| `tb/` | top-level testbench, unit benches, SRAM model, and the benches of the mutant traces |
| `formal/` | proofs that surviving mutants change no output, one folder each, and their shared models |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by the model and the tile vector generator, the gate-level ordering case, and the mutants and bad twins as patches |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks, the document tables, the regression driver, and the proof and trace runners |
| `mk/` | make rules of the project's own checks and of the mutant proofs |
| `signoff/` | sign-off configurations and locked limits |
| `tools/` | tool-specific make rules and scripts, versions and tool notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
