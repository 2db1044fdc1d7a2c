Rainy-DTF specification
=======================

Rainy-DTF finds boosted di-tau candidates in the jets of one Level-1 trigger
event. It is a hard macro in ASAP7 clocked at 1.403 GHz (712.7 ps). Each event
carries eight jets, and the hardest constituents of each jet are clustered by
the exclusive kT algorithm down to two subjets. The subjets are then tested for
charged prongs, mass and separation, and one 64-bit result word leaves the macro
for every jet.

The macro is built as eight identical hardened tiles (``dtf_tile``), one jet
each, and a top level (``rainy_dtf``) that feeds them and collects their
results. The ports, registers and every outcome seen at them are listed in the
interface document (Rainy-DTF interface). This document gives the function,
the arithmetic, the timing targets, the floorplan and the clocking.

Data flow
---------

- The top registers the 128-bit constituent stream at its pins (two 64-bit
  lanes a cycle) and pipelines it east along the south strip.
- Every event carries exactly eight jets. Jet k of an event (k = 0 to 7) goes to
  tile k. An empty jet is one beat with ``in_keep`` 00 and ``in_last``.
- A feeder slice beside each tile captures its jet, ranks the constituents by
  pT as they arrive, and writes them in rank order into the tile's SRAM, one
  word a cycle, starting again from the hardest after every beat of the jet.
- The tile loads the jet from its SRAM into its processing elements (PEs), one
  constituent slot each, finds every slot's nearest neighbour, merges the
  closest pair repeatedly until two subjets remain, and runs the tests.
- Each tile holds its result until the collector takes it. Results leave in
  event order, jet 0 first, with ``out_last`` on jet 7.
- Thresholds and windows are written over a daisy-chained serial ring at
  50 MHz. The top copies them into the core domain and broadcasts them to the
  tiles. Each jet is judged against one whole configuration.

Formats
-------

Constituent
~~~~~~~~~~~

Each 64-bit lane word holds one constituent.

===========  ======  ========================================================
bits         field   meaning
===========  ======  ========================================================
13:0         pt      transverse momentum, unsigned, LSB 0.25 GeV
23:14        eta     pseudorapidity, two's complement, LSB pi/720
33:24        phi     azimuth, two's complement, LSB pi/720, region-local
36:34        pid     particle identifier
63:37        --      ignored
===========  ======  ========================================================

Particle identifiers 1 (electron), 2 (muon) and 3 (charged hadron) are charged.
Identifiers 0 (photon), 4 (neutral hadron) and 5 to 7 are neutral. Only pt,
eta, phi and the charged flag are kept after the pins, so a stored constituent
is 35 bits wide (bit 34 is the charged flag).

Note that 2^10 phi units are 4.47 rad, not 2 pi. Phi must therefore be
region-local as delivered by the jet builder, and phi arithmetic is modulo 2^10.

Derived quantities
~~~~~~~~~~~~~~~~~~

All arithmetic below is exact integer arithmetic unless a rounding is named.
``bitlen(x)`` is the number of bits of an unsigned integer (0 for x = 0).

=================  ===========================================================
quantity           definition
=================  ===========================================================
wrap(x)            x reduced modulo 2^10 into -512 to 511
d-eta              min(\|eta_a - eta_b\|, 255)
d-phi              min(\|wrap(phi_a - phi_b)\|, 255)
dR2                d-eta^2 + d-phi^2, 17 bits unsigned
pT^2 float         P = pt^2. If bitlen(P) <= 10 then (e, m) = (0, P), else
                   e = bitlen(P) - 10 and m = P >> e. 5-bit e, 10-bit m
distance           from the pT^2 float (e, m) of the softer constituent and
                   dR2: p = m * dR2 (27 bits) and L = bitlen(p) + e. If
                   L <= 16 then (de, dm) = (0, p << e), else de = L - 16 and
                   dm is the 16 most significant bits of p << e (truncated).
                   A zero product gives (0, 0). 6-bit de, 16-bit dm
=================  ===========================================================

The softer constituent is the one with the smaller pt; with equal pt either
gives the same float. The pT^2 and distance floats are normalized, so comparing
(de, dm) as one unsigned number orders distances correctly. Nearest-neighbour
and minimum searches compare (de, dm, slot index), so ties go to the lower slot.

Mass
~~~~

Each slot keeps q, its squared mass divided by its pt, so that massive subjets
merge correctly. q is a 24-bit unsigned integer with an LSB of 16 raw units,
where a raw unit is one pt LSB squared times one angle LSB squared
(0.0625 GeV^2 x (pi/720)^2, about 1.19e-6 GeV^2). A constituent enters with
q = 0.

Squared masses in results and windows are 20-bit unsigned, saturating, with an
LSB of 2^16 raw units (about 0.078 GeV^2):

- subjet: ``m2 = min((pt * q) >> 12, 2^20 - 1)``
- pair of subjets A and B:
  ``m2 = min(((ptA + ptB) * (qA + qB) * 16 + ptA * ptB * dR2_AB) >> 16, 2^20 - 1)``

This is the small-angle mass of massive subjets. It keeps the terms
(ptB/ptA) mA^2 + (ptA/ptB) mB^2 that a plain sum of the subjets' masses
loses.

Clustering
----------

Loading
~~~~~~~

A jet of n stored constituents (at most SLOTS, in descending pt, ties in
arrival order) loads them into slots 0 upward. Every loaded slot holds pt, eta,
phi, the pT^2 float, q = 0, a prong count (1 if charged, else 0) and a valid
flag.

SLOTS is the tile's sizing parameter. The range accepted is 8 to 18, and the
SRAM's buffers of 16 words cap it at 16. It is set to 11 (see Sizing below).
Each feeder therefore keeps the 11 hardest constituents of its jet, and words
16b + SLOTS to 16b + 15 of each SRAM buffer b are never written or read.

The nearest neighbour of slot a is the pair (distance, index) that is least,
in the order (de, dm, index), over every other valid slot b. A slot with no
other valid slot has none.

Merging
~~~~~~~

While more than two slots are valid:

1. Slot i is the valid slot whose nearest-neighbour pair, taken with i itself
   as (de, dm, i), is least. Slot j is its nearest neighbour. Because the
   distance is symmetric, i is always the lower slot of the pair.
2. With S = pt_i + pt_j (15 bits, not saturated), the merged constituent is

   ============  ==========================================================
   field         value
   ============  ==========================================================
   pt            min(S, 2^14 - 1)
   eta           rne((pt_i * eta_i + pt_j * eta_j) / S)
   phi           rne((pt_i * phi_i + pt_j * phi_j') / S) modulo 2^10, with
                 phi_j' = phi_i + wrap(phi_j - phi_i) (11 bits signed)
   q             min(q_i + q_j + rne(pt_i * pt_j * dR2_ij / (16 * S)),
                 2^24 - 1)
   prongs        prongs_i + prongs_j
   pT^2 float    from the merged (saturated) pt
   ============  ==========================================================

   rne() rounds a rational value to the nearest integer, ties to even. The
   centroids are rounded as whole values, not as offsets. A pair whose phi
   values lie across the wrap (508 and -508, say) therefore merges on its own
   side (to 512 reduced to -512), not at 0. With S = 0 (two constituents of
   zero pt) the merged eta is eta_i, the merged phi is phi_i, and the q term
   is 0.
3. The merged constituent is written into slot min(i, j), and slot max(i, j)
   becomes invalid.
4. Every valid slot's nearest neighbour is then as defined above, over the new
   contents.

Tests
~~~~~

After merging, at most two slots are valid. With two, subjet A is the one with
the larger pt (with equal pt, the lower slot) and subjet B the other. The tests
use the configuration registers of the interface document.

- A subjet passes when its m2 lies in [SUBJET_MASS_MIN, SUBJET_MASS_MAX], its
  pt is at least SUBJET_PT_MIN, and bit min(prongs, 7) of PRONG_MASK is set.
- The pair passes when its m2 lies in [PAIR_MASS_MIN, PAIR_MASS_MAX] and dR2
  between A and B lies in [SEPARATION_MIN, SEPARATION_MAX].
- The jet is a candidate when it has two subjets, both pass, the pair passes,
  and the jet has no framing error.

With one valid slot, subjet A is that slot and B is all zero. With none, both
are zero. In both cases the pair mass is 0 and neither flag is set.

Result word
~~~~~~~~~~~

===========  ===============  ================================================
bits         field            meaning
===========  ===============  ================================================
13:0         pt_a             pt of subjet A
27:14        pt_b             pt of subjet B
47:28        pair_m2          pair m2 (0 with fewer than two subjets)
50:48        prongs_a         prongs of A, saturated at 7
53:51        prongs_b         prongs of B, saturated at 7
59:54        merge_interval   longest merge interval of this jet, saturated
                              at 63 (0 when no merge took place)
60           truncated        more than SLOTS constituents arrived
61           framing_error    the jet was closed by a framing error
62           subjets_pass     both subjets pass
63           candidate        the jet is a di-tau candidate
===========  ===============  ================================================

Every field except merge_interval follows from the constituents and the
configuration alone. merge_interval is the tile's own measurement: the number
of cycles between one merge's pair selection and the next, the first measured
from the cycle in which the load's last nearest-neighbour search ended. The
reference model leaves it out. Its value follows from the merge schedule
below and from the number of slots loaded.

Merge schedule
~~~~~~~~~~~~~~

A merge is counted from the cycle in which the tile's controller starts the
pair selection (cycle 0). Every step has a fixed latency:

=========  ==================================================================
cycle      step
=========  ==================================================================
0 to 1     pair selection, the two stages of the minimum tree over the
           slots' nearest-neighbour registers
2          slot i is read, and the slots whose nearest neighbour was i or j
           are marked for a rebuild
3          slot j is read and the merge unit starts
3 to 11    rebuild broadcasts, one a cycle, of every other valid slot (at
           most SLOTS - 2 = 9), while the marked slots search again
13         merged pt, eta, phi and pT^2 ready (10 cycles after the start)
14         merged constituent broadcast to every slot
21 to 23   neighbour updates and the merged slot's own search
24         mass term ready, 21 cycles after the start, the last step of its
           divide
25         q written to the merged slot, and the loop is idle
26         next pair selection
=========  ==================================================================

The mass term's divide is the longest step, so a merge interval is 4 + 21 + 1
= 26 cycles: four cycles of selection and operand reads before the merge unit
starts, 21 cycles until its mass term is ready, and one cycle to write it. The
rebuild broadcasts end by cycle 12 and the broadcast of the merged constituent
settles by cycle 23, both before cycle 24. No other state stretches a merge at
SLOTS = 11. The result hand-off, the configuration broadcast and the feeder's
SRAM writes wait for the loop or run beside it, and a core reset abandons the
jet.

With n slots loaded (n = min(constituents, SLOTS)), a jet has max(n - 2, 0)
merges, and merge_interval reads:

==============  ===============  ============================================
slots loaded    merges           merge_interval
==============  ===============  ============================================
0 to 2          none             0
3               1                1, the first interval only
4 to 11         n - 2            26
12 to 16        n - 2            26, or 27 with 16 slots loaded (SLOTS above
                                 11)
==============  ===============  ============================================

The first interval of every jet is 1 cycle, because the pair selection starts
in the cycle after the load's last search has ended. A jet closed by a framing
error counts the constituents that arrived before the error. The testbench
derives the expected field from this table for every jet and compares it with
the result word, so the 32-cycle limit is held by the schedule and not by the
tile's own counter alone.

Event framing
-------------

A beat is a cycle with ``in_valid`` high. Its lanes carry constituents where
``in_keep`` is set, lane 0 first. The input unit is either idle, in an accepted
event, or in a refused event.

- Idle: a beat without ``in_first`` is ignored. A beat with ``in_first``
  starts an event at jet 0.
- At ``in_first`` the event is accepted when the configuration has reached
  every tile since the last core reset, every feeder has written its last jet
  to the SRAM, and every tile has a free SRAM buffer. Otherwise the whole event
  is refused: its beats are dropped and ``out_drop`` is high for one cycle.
- ``in_last`` ends the current jet. The eighth ``in_last`` ends the event, and
  the unit returns to idle.
- ``in_first`` inside an event is a framing error. An accepted event is closed:
  the jet in progress ends with the constituents it has, and it and every jet
  still missing are delivered with framing_error set (the missing ones empty).
  The beat then starts a new event, under the same acceptance rule.
- Constituents beyond the SLOTS-th of a jet are ranked with the others, and
  only the SLOTS hardest are kept. Such a jet has truncated set.

Refused events leave no result, so the collector and the tiles stay aligned.
An event that starts at least 24 cycles after the previous event's last beat,
while no tile holds four unstarted jets, is always accepted.

Configuration
-------------

The ring is a 160-bit shift register in the ``ring_clk`` domain. The
configuration registers occupy it in order, 20 bits each, register 0 at bits
19:0. ``ring_update`` commits the shift register's value. The committed value
is copied into the core domain by a four-phase request and acknowledge, and
the top broadcasts the eight registers to every tile, the last word marked.

Each tile keeps three copies of the eight registers:

- the pending copy takes each word of a broadcast as it arrives;
- the latest copy takes the whole pending copy in the cycle after the marked
  last word, so it holds the last whole broadcast while the next one fills the
  pending copy;
- the active copy, which the tests read, takes the latest copy when the tile
  starts loading a jet, or the pending copy if the load starts in the cycle
  after the marked last word.

Every jet is therefore judged against one whole configuration: the last one
whose broadcast ended before the tile started loading that jet. A reset sets
the latest and the active copy to the defaults.

A commit that arrives while a copy is in progress is kept in the ring domain.
Of several commits during one copy, the last is copied once the running
handshake has ended.

Resets
------

Both resets are active low and pass a two-stage synchronizer of their own
domain, so each takes effect and ends on clock edges. A reset that changes
close to a clock edge can be taken an edge later, so each count of cycles
below may be one more. Every flip-flop has a synchronous reset or none, and
datapath registers have none. ``rst_n`` must stay low for at least 4 cycles of
``clk``, and ``ring_rst_n`` for at least 4 cycles of ``ring_clk``.

- Core reset (``rst_n``) alone clears the input unit, the feeders, the tiles
  and the collector. The core registers are cleared at the third rising edge
  of ``clk`` after ``rst_n`` falls. A result on ``out_valid`` before that edge
  is a true result of its event, and no result or ``out_drop`` follows it until
  the reset has ended. Every beat that arrives while ``rst_n`` is low is
  dropped. The internal reset forces every clock-gate enable on and lasts
  until 8 cycles after ``rst_n`` rises. The core then requests a fresh copy of
  the ring's committed value, and refuses events until that copy has reached
  every tile. Events whose ``in_first`` arrives within 32 cycles after
  ``rst_n`` rises are always refused. Events that start 256 cycles or more
  after it are accepted under the usual rule, provided that ``ring_clk`` runs
  at 50 MHz and the ring is not in reset.
- Ring reset (``ring_rst_n``) alone returns the shift register and the
  committed value to their defaults and abandons any copy in progress. The
  ring registers are cleared at the third rising edge of ``ring_clk`` after
  ``ring_rst_n`` falls. ``ring_shift`` and ``ring_update`` are ignored in the
  first two ``ring_clk`` cycles after ``ring_rst_n`` rises and act from the
  third. The core keeps its copy, and the tiles go on with theirs.
- A core copy whose request falls right after capture (a ring reset during the
  handshake) is discarded. A fresh copy that a ring reset abandons is asked
  for again, and then carries the ring's defaults.

Timing targets
--------------

=====================================  =====================================
item                                   target
=====================================  =====================================
core clock ``clk``                     1.403 GHz (712.7 ps)
ring clock ``ring_clk``                50 MHz, asynchronous to ``clk``
scan shift                             100 MHz on both clock ports
corners                                SS 0.63 V 100 C (setup and hold),
                                       FF (hold)
uncertainty                            25 ps setup, 8 ps hold
derates                                5% early and late, on cells and nets
stream inputs                          290 ps input delay
result outputs                         320 ps output delay
ring ports                             10 ns input and output delay
jet latency                            520 cycles, first beat at the pins to
                                       result at the pins, 16 constituents
                                       arriving
merge interval                         32 cycles
event interval                         630 cycles, sustained
=====================================  =====================================

Sizing
------

SLOTS was chosen from the first synthesis of the complete tile, with LVT and
SLVT cells: 11 slots gave 38,236 cells, nearest the planned 38,000 (10 slots
gave 36,975 and 12 gave 40,115). A slot costs about 1,650 cells, and the rest
of the tile about 19,700 whatever SLOTS is. The outline was derived from that
synthesis and has not moved since.

The tile is now larger at the same SLOTS. Synthesis maps to RVT wherever the
clock leaves room, so that leakage at SS meets the power targets, and an RVT
cell drives less than its LVT twin. Synthesis therefore adds buffers and
larger cells to meet 712.7 ps. The clock gates added to the tile's ports for
idle power are a few cells only.

==========================  ============  ============  ===================
level                       plan          LVT and SLVT  with RVT (now)
==========================  ============  ============  ===================
tile                        38,000        38,007        41,501
top's own logic             22,000        22,965        23,571
macro (8 tiles and top)     326,000       327,021       355,579
==========================  ============  ============  ===================

The counts are sign-off's, of the synthesized netlists at SLOTS = 11: release
1.0 for LVT and SLVT, release 1.1 for RVT. The tile's 41,501 cells are 32,435
RVT, 8,974 LVT and 92 SLVT. It is 9% over the plan and still fits the
tile's outline, which the larger netlist places, routes and signs off in.
SLOTS stays at 11, because one slot fewer would drop every jet's eleventh
constituent to save cells that neither the outline, the timing nor the power
targets need.

Floorplan
---------

The floorplan note (Rainy-DTF floorplan) derives the sizes from the first
synthesis at SLOTS = 11. In short:

==========================  ================================================
item                        value
==========================  ================================================
tile outline                115.776 x 86.400 um, SRAM in its south-east
                            corner, pins on the south edge
die                         492.480 x 198.288 um (97,653 um2), 2.48 : 1,
                            long edge south
tiles                       two rows of four, unmirrored, channels of
                            8.64 um between columns and 9.72 um between rows
top's own logic             a strip of 14.04 um along the south edge
layers                      tiles M1 to M6, top signals to M7, supply mesh on
                            M8 and M9
==========================  ================================================

The tiles start at 68% utilization and the top's strip at 62% of its own
region. The tile's aspect is chosen so that two rows of four, the channels and
the strip give the die a ratio within 2% of 2.5 : 1. The IR-drop limit of 2.5%
is shared as 1.0% in the tile and 1.5% at the top.

Power
-----

Power is measured on the routed netlists with their extracted parasitics, from
the activity of the main testbench. The targets are held at the slow corner
(SS, 0.63 V, 100 C), where every other target of the specification is given.
Leakage there is about eight times its value at TT 0.7 V 25 C, while dynamic
power is about a fifth lower, so partial and idle load are hardest there. The
same activity is also read at TT, and those figures are reported beside the
SS ones without being judged. The three loads are defined as follows.

=========  ===================================================================
load       stream
=========  ===================================================================
full       one event of eight 16-constituent jets every 630 cycles
partial    one event of two 8-constituent jets and six empty jets every 630
           cycles
idle       no events, with ``clk`` and ``ring_clk`` running
=========  ===================================================================

Each load is sent at the same pace from the same cycle after reset and
configuration. Two periods of 630 cycles pass before the window opens, so the
window holds no start-up, and the run ends with the window, so it holds no
drain. The window covers six periods (3,780 cycles) in every load. The
testbench counts the events, jets and constituents that start inside the
window, and the power check fails when a count or the window's length differs
from what the load's name says.

Partial load must stay at or below 35% of full load and idle at or below 15%,
both for the standard cells alone. The SRAMs are reported apart, and their
figures rest on a typical-only model, so they are estimates. The check also
breaks the standard-cell power down by unit and into clock tree, registers,
logic and leakage, and gives the leakage and cell count of each level by
threshold voltage. A combinational cell counts to the unit of the registers its
output reaches first, and a clock buffer to the unit of the gates and registers
it drives.

A tile clocks its core only while it has a jet to work on. Once its result is
ready it stops the core clock, and the registered acknowledge opens the clock
gate for the one edge that clears ``res_valid``. The tile's port gates and port
flags run from one shared gate that opens only while a port request or a flag
is set. The input unit takes a beat's fields only with ``in_valid``, and its
stream flags run only while a beat is in flight.

Synthesis maps to RVT wherever the clock leaves room, and to LVT and SLVT only
where a path needs them. After routing, a recovery stage moves every cell with
setup slack at SS above a margin to the next higher threshold voltage, one step
at a time, and takes back each move that leaves less or that leaves a
flip-flop with less than 8 ps of hold slack at FF. Clock buffers and clock
gates keep their cells, so the trees keep their balance.

The recovery times the routed wires as sign-off extracts them, so the layout
and sign-off read the same slack: on the same layout the two differ by at
most 0.2 ps on paths between registers. Paths from the data inputs differ by
up to 1.6 ps, in either direction: the port budgets count from the clock pin
of the register whose arrival, midway between early and late, lies nearest
the mean, and registers equally near it differ by up to 1.2 ps in their late
and early arrivals, from which the budgets count. A difference of hundredths
of a picosecond between the timers names another register, and a session
that times both corners names one that suits both (run 78). The inputs keep
over 25 ps at sign-off, so the difference does not bind. Sign-off judges the
outputs in items of its own, which read them 17 to 51 ps better than the
constraints' paths in the layout's timer. Each level's margin is the slack that the level
keeps at sign-off, plus the 0.2 ps, plus what the routed repair after the
swaps has taken back where it ran. That repair runs only when the swaps leave
setup below 0, hold below 8 ps or a slew or load limit passed, and it judges
its rounds on the router's own extraction.

=====  ==============  ==================  ==========  ======
level  kept at SS      taken back by the   timers      margin
                       repair              (ps)        (ps)
=====  ==============  ==================  ==========  ======
tile   10 ps           4.0 ps (run 69)     0.2         15
top    15 ps           1.4 ps (run 67)     0.2         17
=====  ==============  ==================  ==========  ======

The tile keeps 10 ps because flat timing across the hierarchy reads its paths
with the top's tree, and the top aims at 15 ps, the specification's aim
since release 1.3. With a margin of 17 ps the top read +15.7 ps at sign-off, on the
input port path to the pin gate, which the layout read 1.3 ps better (run
71).

The repairs ahead of routing judge estimated wires, so a routed level can
end below the slack it keeps, and a change in the tile's views moves the
top's paths by several picoseconds. After the recovery, every cell on a path
that ends below the kept slack plus 0.2 ps (10.2 ps in the tile, 15.2 ps at
the top) therefore takes the next lower threshold voltage, worst paths
first, in up to ten rounds with one timing update each. A move goes back
where the cell's hold slack at FF falls below 8 ps. The twins share
footprint and pins, so the routing stands. On the layouts of release 1.3
the step moves nothing. Asked for 25.2 ps at the top, it moved 933 cells in
three rounds and raised setup at SS from +17.0 to +25.2 ps, with hold at FF
+8.4 ps.

Timing exceptions
-----------------

Every exception of the constraints is listed here with the reason it is
safe.

- The ring crossings (``clk`` to ``ring_clk`` and back) are bounded by a
  maximum delay of one core period without clock latency, and their hold
  checks are removed. Every such path ends in a two-flop synchronizer or in a
  register that is loaded only after a synchronized request, so only its delay
  matters.
- ``rst_n`` and ``ring_rst_n`` are bounded by a maximum delay (one core period
  and 10 ns) into their synchronizers' first stages, with no hold check, for
  the same reason.
- In functional mode the scan ports get four core cycles for setup from
  ``scan_in`` and to ``scan_out``, with the hold check at the launch edge. With
  ``scan_en`` held at 0 every scan flip-flop selects its functional input, so
  a value on ``scan_in`` can never reach a register's output, and ``scan_out``
  carries no information (interface, Ports). The paths are therefore false in
  functional mode. They are kept as multicycle paths rather than removed so
  that they stay bounded, and the shift-mode constraints time them in full at
  100 MHz. Sign-off's equivalence of the routed netlist with the RTL, in which
  ``scan_in`` drives nothing, holds only ``scan_en`` at 0 and leaves the other
  inputs free, which proves that no register depends on ``scan_in`` in
  functional mode.

RTL freeze
----------

The RTL was frozen at commit b715ae5. A later change to rtl/ needs a reason
from a report, a review or a failing test, and the run record that follows it
names that reason. Two changes have been made since. The tile's root clock
gate no longer stays open while a result waits for its acknowledge (design
review item L1, run record Power at the specified loads). The tile's port
gates and flags share one gate, and the input unit's field registers and
stream flags are gated by the stream's valid (design review item P2, run
record Power at the specified corner).
