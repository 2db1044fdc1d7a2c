Release 1.2
===========

Release 1.2 changes no RTL, constraint or layout script of release 1.1, so
both levels rebuild to the same layouts. It closes two gaps in verification.
The bench now derives the merge-interval field of every result word from the
specification's merge schedule instead of reading the design's own count, and
it checks the fixed latency of an empty jet's result. Every surviving mutant
of release 1.1 is answered by a test that kills it, by a proof, or by a trace
with the reason that neither was found.

Runs 49 to 54 are in the working tree. Run 55 is ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of 7836c18, the release commit, with
``build/`` an empty link and the locked limits beside the clone. Runs 56 and
57 are ``signoff run signoff/NAME.toml --release`` of both levels on the
layouts of run 55.

Merge interval
--------------

The result word's merge_interval field was checked only against its bound of
32 cycles, and the bench's figure was the largest value of that field, so the
design measured its own target. The specification now gives the merge schedule
and the field's value for every number of loaded slots (0, 1 or 26 cycles).
The bench computes that value for every jet from the schedule, requires the
field to equal it, and reports its own figure as ``FIGURE
merge_interval_cycles``. The tile's unit bench measures every interval at the
controller's pair selection.

Runs 49 and 50 ran sign-off's mutant check on the sources of 9477b39 at both
levels. Tile mutant 102, whose counter reads 1 on every jet, is now caught by
the run ``core_reset``. Run 51 applied that mutant
(``tests/cases/mutants/tile_102.patch``) to a copy of the sources and ran the
tile's bench, and every run failed on the new check::

  FAIL  bench        0 of 5 items passed, 70 s
          fail run/test=workload: BENCH FAIL workload cycle 5849: event 0 jet 0 in tile 0 (send 0):
            merge_interval 1, the merge schedule gives 26 for 16 constituents

Empty jets
----------

Top mutant 104 hands an empty jet to its tile one cycle late. Its result word
then leaves one cycle later, which no check read, since the specification
fixed no result's cycle. An empty jet needs no load and no merge, so the
interface notes now state its latency: with no earlier result word still to
leave, its word is on ``out_valid`` exactly 24 cycles after its beat. The bench
checks this on every such jet of every run, and ``close_events`` adds events
of eight empty jets at spacings from 40 cycles down to back to back. Run 52
passed every bench run at both levels (tile 8 of 8, top 15 of 15, with
figures jet latency 302, merge interval 26 and event interval 274 cycles). Run
53 applied ``tests/cases/mutants/top_104.patch``::

  FAIL  bench        14 of 15 items passed, 75 s
          fail run/test=close_events: BENCH FAIL close_events cycle 3509: event 0 jet 2 in tile 2
            (send 24): empty jet's result 25 cycles after its beat, expected 24

The survivors
-------------

Each proof compares the original unit with its mutant, given as a patch in
``tests/cases/mutants/``, and ``make proofs`` runs them with SymbiYosys. Every
proof also runs a bad twin, a nearby change that does alter an output, which
must end in a counterexample in the same harness. Run 54 was ``make proofs``
in the working tree with three jobs: six proofs passed and six bad twins were
caught, in 13 min 21 s. Every harness holds ``scan_en`` low, the functional
mode in which sign-off judges mutants.

========  ========================================================  ====================
mutant    change                                                    answer
========  ========================================================  ====================
tile 5    slot 10's tree key bit 12 cleared in one comparison       proof ``tile_5``
tile 21   eta divider's running flag never cleared                  proof ``tile_21``
tile 27   phi divider's range test loses bit 26                     proof ``tile_27``
tile 99   min tree's first stage not clocked in reset               proof ``tile_99``
tile 102  merge-interval counter reads 1                            caught by the bench
tile 105  slot 9 never offered a tree result                        trace, open
tile 110  phi divider's running flag reset to 1                     proof ``tile_110``
top 2     slot 1's q not cleared in reset (tile 6)                  trace, open
top 6     phi divider's saturation threshold raised by 1 (tile 3)   proof ``top_6``
top 25    invalid slot 1 taken as affected (tile 2)                 trace, open
top 104   empty jet handed over one cycle late (feeder 2)           caught by the bench
========  ========================================================  ====================

The proofs and their assumptions:

- ``tile_5``: slot 10's element, original and mutant, runs behind the real
  controller with every other input free and both elements' distance pipeline
  replaced by one free input. The mutated comparison is read only when a fresh
  distance and a tree result reach the element in one cycle, which needs a
  twelfth constituent in a jet. The proof assumes the tile's interface rule
  that a jet counts at most SLOTS constituents, and proves it of the feeder
  that drives the tile. The tile is reset at its first edge from any common
  state. 40 s.
- ``tile_21`` and ``tile_110``: the mutant divider sits beside the original in
  the merge unit. It counts on only while the position clock runs, which stops
  before its count can reach the finishing value. Two rules are assumed there
  and proved in the same run: the controller never starts the merge unit in two
  cycles running, and the tile's internal reset lasts three cycles with its
  clock running. From a start of zeros. About 25 s each.
- ``tile_27``: bit 26 of the phi divider's second addend is never set, proved
  inductively on the merge unit with free inputs, so clearing it in the range
  test changes nothing. 8 s.
- ``top_6``: the raised threshold is never met on the first digit, given the
  divider's operands. The operand bounds (the divisor is the sum of the two pt
  values and each numerator at most 2047 times its pt) are proved of the
  multiplier and of the merge unit's total in the same run. That the
  multiplier's operand is the merge unit's held pt was read from the RTL. 88 s.
- ``tile_99``: three tasks chained by induction over core clock edges. The
  mutant tree agrees with the original once a start has been taken since the
  last reset, the controller raises ``tree_write`` only while the tree's result
  is current, and the elements ignore the tree while ``tree_write`` is low. Any
  common start state. The controller task takes about 13 minutes, and reads of
  slots 11 to 15, which the RTL leaves undefined, are taken as 0 in both
  copies. That the tree has no other readers was read from ``dtf_tile.sv``.

The traces:

- Tile 105: in run 59 the original and the mutant tile ran side by side on the
  tile unit bench's vectors (``scripts/trace_tile_105.sh``), the six committed sets and
  four new ones with 20,000 random jets, 22,334 jets in all. No output
  differed in any cycle, while slot 9's nearest-neighbour register differed in
  2,313,945 cycles of the random set alone. Its bad twin, which also drops
  slot 9's own fresh distance, changed the outputs in every set but the
  smallest, and the script failed. Every tree offer to slot 9
  names a lower slot that holds the same pair through its own fresh distance,
  and ties go to the lower slot, so the offer never decides a selection. A
  proof needs that invariant over all eleven registers with the real
  distances, and free distances break it, so none was found.
- Top 2: the earlier reason, that slot 1's q is written at its load before it
  is read, does not hold. A core reset during LOAD can take the slot's stale q
  into the controller's first operand register at the first reset edge, and
  the next reset edge clears it in both copies. The element and merge-unit
  tasks of ``formal/top_2`` pass. In its controller task the engine finds a
  counterexample for this case, and the run ends as an error because the
  witness could not be converted. Whether the tests unit, which samples that
  register every cycle, can carry it to a port was not proved. Run 58
  (``scripts/trace_top.sh``) ran every bench run on the original and the
  mutant macro from zeroed registers, and every output was equal at every
  core clock edge of all eleven runs (107,416 cycles). Whether
  those runs reach the reset during LOAD in tile 6 was not measured.
- Top 25: after a merge of slots 0 and 1, the invalid slot 1 keeps a stale
  neighbour, and a later merge then runs a rebuild pass that only slot 1
  captures. The pass ends by cycle 12 of the merge, within the schedule, and
  slot 1's registers reach the tree only gated by its valid bit. In run 58
  every output was equal at every core clock edge of all eleven bench runs. An
  earlier trace with the same method counted the mutant's extra passes in four
  of the runs. A proof crosses the controller, an element, the tree and the
  bus, and none was found.

Run 58 is seen to fail on a caught mutant: with top mutant 104 it reports
``close_events: mutant caught (... empty jet's result 25 cycles after its
beat, expected 24)`` and exits 1.

Sign-off's own mutant figures count none of the proofs, since it draws and
judges its own. The figures below are its own.

Run 55
------

A fresh clone of 7836c18, beside the locked limits, with
``build/`` an empty link, rebuilt both levels and signed both off, and every
check of the project's own passed, in 116 min 32 s. Other runs shared the
machine for most of that time. The ``lock`` check now ran and passed at both
levels (0 of 2 locked files missing or changed)::

  SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rainy_dtf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS power at SS: full load 28.49 mW in standard cells, partial 30.4% and idle 14.0% of it (TT 33.01 mW, 24.2% and 6.4%, not judged)
  PASS flat timing: setup SS +11.29 ps, hold SS +33.46 ps, hold FF +8.33 ps
  PASS gating and thresholds: 99.8% of flip-flops gated (at least 90%), 2.2% of cells SLVT (at most 35%)
  PASS static IR drop: worst rail 0.66% of the supply for tile and top together (at most 2.5%)

Every layout figure equals run 46's, as the layouts' inputs did not change,
and ``runs/signoff.csv`` came out unchanged. The bench's figures are jet
latency 302, merge interval 26 and event interval 274 cycles at both levels,
the merge interval now from the bench's own schedule. The mutant check::

  tile  all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
        control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
  top   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
        control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Its survivors are tile 5, 21, 27, 99, 105 and 110 and top 2, 6 and 25, which
the table above answers. Tile 102 and top 104 are caught.

Runs 56 and 57
--------------

The release runs on the layouts of run 55 compared every figure with the
record and passed at both levels, the top reading the tile's release verdict.
They ran beside the CI run of c424a3c, the tile in 27 min 39 s and the top in
39 min 50 s::

  SIGNOFF PASS dtf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rainy_dtf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their mutant figures and survivors equal run 55's.

A run of ``.ci/run`` on a clean clone of c424a3c, with an empty home folder,
passed all eleven steps of ``make test`` in 35 min 50 s, ``make proofs``
among them (18 min 30 s).

Before and after
----------------

Release 1.1's figures are those of run 46, release 1.2's those of run 55.

===================================  ======================  ======================
figure                               release 1.1 (46)        release 1.2 (55)
===================================  ======================  ======================
tile mutants caught, all             27 of 30 (90%)          27 of 30 (90%)
tile mutants caught, control         16 of 20 (80%)          17 of 20 (85%)
top mutants caught, all              27 of 30 (90%)          27 of 30 (90%)
top mutants caught, control          19 of 20 (95%)          20 of 20 (100%)
survivors, tile and top              7 and 4                 6 and 3
survivors proved unobservable        none                    6
survivors with a trace only          11                      3
tile lines, branches covered (%)     99.691, 98.502          99.691, 98.502
top lines, branches covered (%)      99.787, 98.947          99.787, 98.947
merge interval figure (cycles)       26, the design's field  26, the bench's schedule
tile setup at SS, hold (ps)          +12.1, +11.4            +12.1, +11.4
top setup at SS, hold (ps)           +6.7, +8.6              +6.7, +8.6
full load at SS, partial, idle       28.49 mW, 30.4%, 14.0%  28.49 mW, 30.4%, 14.0%
``lock``                             not applicable          pass at both levels
===================================  ======================  ======================

What was not run: the proofs of tile 5, 21, 27, 99 and 110 and top 6 cover
functional operation with ``scan_en`` low, and no proof or trace covers scan
shift. The top's bench runs were not repeated with other seeds for the traces.
