# Rainy-DTF

Rainy-DTF is the boosted di-tau finder of a Level-1 trigger correlator ASIC: a
hard macro in ASAP7 that takes one event of eight jets every 630 cycles of a
1.403 GHz clock, clusters the hardest constituents of each jet down to two
subjets by the exclusive kT algorithm, tests them for charged prongs, mass and
separation, and returns one 64-bit result word a jet. It is built from eight
hardened `dtf_tile` blocks, each with its own SRAM, over a strip of the top's
own logic along the south edge.

![routed macro](runs/rainy_dtf_routed.png)

Release 1.4 is commit 200277c (tag v1.4). It changes no RTL, bench or limit
of release 1.3. Each level holds 504 spare cells in 36 clusters for metal-only
fixes (floorplan notes, Spare cells; integration notes, Metal-only fixes). The
hand-off views state the input transition at which every input budget holds,
320 ps at the macro and 73 ps at the tile, and the port timing tables read the
inputs within it. After the leakage recovery, every path below the slack that
its level keeps at sign-off takes lower threshold voltages, and the top kept its
15 ps on the new tile's views. On a clean checkout of 5eb4a3b beside
the locked limits, `make signoff` rebuilt both levels and signed both off (run
89, 120 min): `dtf_tile` and `rainy_dtf` gave SIGNOFF PASS, `lock` included,
and every check of the project's own passed. Commit 200277c adds to 5eb4a3b
only documents and the figures that run 89 recorded. The release runs at
200277c (`signoff run signoff/NAME.toml --release`, runs 90 and 91) gave
SIGNOFF PASS at both levels, the recorded figures included. Idle load stays at 14.2% of full load and leakage at 2.00
mW, above the release's aims of 13% and 1.8 mW, and full load fell 5.2%
(run record Release 1.4).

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
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | runs 89 and 90 (release) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | runs 89 and 91 (release) |
| core clock, tile | 712.7 ps at SS, hold at SS and FF | setup +14.8 ps at SS, hold +9.0 ps at FF (+11.0 and +7.6 ps) | run 89 |
| core clock, top | 712.7 ps at SS, hold at SS and FF | setup +15.8 ps at SS, hold +7.5 ps at FF (+16.9 and +10.2 ps) | run 89 |
| flat timing, top with tiles | no negative slack | setup +14.8 ps at SS, hold +31.4 ps at SS and +9.0 ps at FF | run 89 (`make checks`) |
| clock latency at SS | -- | tile 234.5 ps (239.3 ps), top's registers 392.3 ps (395.6 ps), port registers within 32.4 ps of it (11.8 ps) | run 89 |
| clock power, tiles and top, TT | -- | 12.29 mW (14.02 mW) on the bench's workload | run 89 |
| tile cells | about 38,000 | 41,501 at SLOTS = 11, 9% over with RVT synthesis; 45,049 placed with 504 spares | run 89 |
| top's own cells | about 22,000 | 23,571; 38,886 placed with 504 spares | run 89 |
| jet latency, 16 constituents | 520 cycles | 302 cycles | run 89 (bench `workload`) |
| merge interval | 32 cycles | 26 cycles, from the bench's schedule and equal to every jet's field | run 89 (bench `workload`) |
| event interval, sustained | 630 cycles | 274 cycles | run 89 (bench `workload`) |
| idle power | at most 15% of full load | 14.2% of 25.73 mW at SS (7.4% of 30.13 mW at TT) | run 89 (`make checks`) |
| two 8-constituent jets an event | at most 35% of full load | 30.4% at SS (24.9% at TT) | run 89 (`make checks`) |
| leakage at idle, SS | not above release 1.1's 2.51 mW | 2.00 mW (2.10 mW) | run 89 (`make checks`) |
| flip-flops behind clock gates | at least 90% | 99.8% | run 89 (`make checks`) |
| SLVT cells | at most 35% | 1.1% | run 89 (`make checks`) |
| static IR drop, tile and top | 2.5% per rail | VDD 0.59% (tile 1.01 mV + top 3.11 mV), VSS 0.64% (tile 1.19 mV + top 3.29 mV) | run 89 (`make checks`) |
| die | at most 98,000 um2, about 2.5:1, long edge south | 492.480 x 198.288 um, 97,653 um2, 2.48:1 | run 89 |
| tile | at most 10,050 um2, 68% at the start | 115.776 x 86.400 um, 10,003 um2, 68% | run 89 |
| top's strip | 62% at the start | 14.04 um at 62% | run 75 |
| channels between tiles | at most 10 um | 8.64 and 9.72 um | run 75 |
| pins | south edge, inputs west of outputs, recorded order | as recorded in `doc/pin_order.rst` | `make check-floorplan` in the CI run of 08a7cfb |
| coverage, lines and branches | 90% each | tile 99.7% and 98.5%, top 99.8% and 98.9% | run 89 |
| mutants caught | 85% of 30, 70% of 20 in control | tile 90% and 85%, top 90% and 100%; six more survivors proved unobservable | run 89; `make proofs` (run 54, and the CI run of 08a7cfb) |
| spare cells | -- | 504 a level in 36 clusters, RVT, none used | run 89 |
| input transition of the hand-off views | -- | 320 ps at the macro, 73 ps at the tile | run 86 (`make input-limits`) |

Runs 89 to 91 are of release 1.4's sources: run 89 ran at 5eb4a3b, runs 90
and 91 at 200277c. Figures in brackets are release 1.3's (run 75). The strip
and the channels come from the floorplan, which release 1.4 did not change.

Full, partial and idle load are defined in the specification (Power): one
event every 630 cycles of eight 16-constituent jets, of two 8-constituent jets
and six empty ones, and of none. `doc/power.rst` breaks each down by unit, by
kind and by threshold voltage. Standard-cell leakage at SS is 2.00 mW at
idle (run 89), against 2.51 mW in release 1.1 and 8.08 mW in release 1.0 (run
records Power at the specified corner).

## Open items and known weaknesses

- Spare cells are placed in both levels (floorplan notes, Spare cells), but
  no metal-only fix has been made on them, so the procedure in the
  integration notes has not been tried.
- The tile has 41,501 cells after synthesis, against about 38,000 in the
  plan and 38,007 in release 1.0. RVT cells drive less, so synthesis adds
  cells to meet the clock. Its outline and die did not change.
- The top's registers lead the tiles' by about 30 ps, so the whole macro's
  mean clock arrival, from which flat timing counts the port budgets, lies at
  410.0 ps at SS, 14.4 ps after the top's own (395.6 ps), from which the
  top's sign-off and the views count them. The flow holds the stream inputs
  to the later of the two; with the earlier reference alone, flat timing
  failed by 2.19 ps on `in_valid` (run 71).
- The recovery margins are 15 ps in the tile and 17 ps at the top, from the
  slack each keeps at sign-off (specification, Power). Register paths read
  within 0.2 ps of sign-off, but input port paths up to 1.6 ps apart, in
  either direction, since each timer names as the budgets' reference another
  of the registers that lie equally near the mean clock arrival, whose late
  and early arrivals differ by up to 1.2 ps (run 78). The inputs keep over
  25 ps at sign-off. After the recovery a speed-up moves cells on paths below
  the kept slack to lower threshold voltages. On the release layouts it moved
  three cells of the top, which reads +15.8 ps at sign-off (run 89) and +16.0
  ps in the flow's final report (run 86).
- Idle load is 14.2% of full load at SS and leakage 2.00 mW, against the
  aims of 13% and 1.8 mW. A last recovery step to the kit's SRAM threshold
  voltage raised leakage to 2.20 mW, since the layouts it changed needed more
  SLVT cells (run 88), and was not kept. Synthesis does not use that flavour.
  Full load at SS fell from 27.15 to 25.73 mW, outside the 1% the release
  allowed, because the tile's clock buffers came out smaller (run 86).
- The top's port registers lie within 32.4 ps of their mean clock arrival at
  sign-off, against a limit of 35.6 ps (run 89).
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
  320 ps at the macro and 73 ps at the tile, the largest at which every input
  budget holds on the routed layout at SS and FF (`make input-limits`,
  integration notes, Input transition). The port timing tables read the inputs
  within it. The views that the layouts read carry no such limit, and the
  clock inputs have none. At the tile's limit the tables read ``cfg_valid``
  at -0.6 ps of setup margin at SS where the layout's timer reads +0.01 ps,
  so the tile's limit is not yet one that its own tables honour.
- The equivalence checker proved none of the surviving mutants equal
  (`tools/README.rst`): tile 5, 21, 27, 99 and 110 ended without an answer and
  top 6 can't be judged with the tiles as black boxes, so the SymbiYosys
  proofs stand. Its counterexample for tile 105 needs a `jet_count` of 12 or
  more, which the interface does not allow, and a replay with the count held
  at 11 shows no difference; the bench is locked in this work.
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
- Tile mutants 5, 21, 27, 99 and 110 and top mutant 6 are proved unobservable
  (`make proofs`), each with its bad twin caught. The proofs hold `scan_en`
  low. Tile 5 assumes the interface rule that a jet counts at most 11
  constituents, proved of the feeder. Tile 21, 27 and 110 and top 6 start
  from zeros, as sign-off's check does. Tile 99 takes reads of slots 11 to 15,
  which the RTL leaves undefined, as 0. Sign-off's mutant figures count none
  of these proofs.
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
the proofs of the mutants (`make proofs`), and the proof that each routed
netlist equals the RTL. A run of `.ci/run` on a clean clone of 08a7cfb with an
empty home folder and the distribution's own Python passed all eleven steps
in 14 min 3 s on this machine's 15 cores, the proofs taking 6 min of it. `make all` builds both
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
