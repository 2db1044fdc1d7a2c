Rainy-DTF interface
===================

The macro ``rainy_dtf`` takes one event of eight jets on a 128-bit stream,
returns one 64-bit result word for each jet, and is configured over a serial
ring. Every port is on the south edge. Formats, arithmetic and timing are in
the Rainy-DTF specification.

Ports
-----

=================  ====  =====  ==============================================
port               dir   width  meaning
=================  ====  =====  ==============================================
``clk``            in    1      core clock, 1.403 GHz (scan shift 100 MHz)
``rst_n``          in    1      core reset, active low
``in_valid``       in    1      beat valid
``in_first``       in    1      first beat of an event
``in_last``        in    1      last beat of a jet
``in_keep``        in    2      lanes valid in this beat, bit 0 for lane 0
``in_data``        in    128    lane 0 in bits 63:0, lane 1 in bits 127:64
``out_valid``      out   1      result valid
``out_last``       out   1      last result of an event (jet 7)
``out_drop``       out   1      an event was refused (one cycle)
``out_data``       out   64     result word
``ring_clk``       in    1      ring clock, 50 MHz (scan shift 100 MHz)
``ring_rst_n``     in    1      ring reset, active low
``ring_in``        in    1      serial data from the previous block
``ring_shift``     in    1      shift enable
``ring_update``    in    1      commit the shifted value
``ring_out``       out   1      serial data to the next block
``scan_en``        in    1      scan shift enable, also the clock gates' test
                                enable
``scan_in``        in    20     scan chain inputs
``scan_out``       out   20     scan chain outputs
=================  ====  =====  ==============================================

Every input is sampled on the rising edge of its clock: the stream and
``scan_en`` on ``clk``, the ring inputs on ``ring_clk``. ``out_valid``,
``out_last``, ``out_drop`` and ``out_data`` change after the rising edge of
``clk``, and ``ring_out`` after the rising edge of ``ring_clk``. No output has
a backpressure input: the next block takes every result.

Scan chains 0 to 15 run through the tiles (two a tile, tile k holding chains
2k and 2k+1), chains 16 to 18 through the top's core logic, and chain 19
through the ring domain. No chain mixes clock domains. In functional mode
``scan_en`` is 0 and ``scan_out`` carries no information.

Stream
------

A beat is a cycle with ``in_valid`` high. The lanes whose ``in_keep`` bit is
set carry one constituent each, lane 0 before lane 1. ``in_first`` marks the
first beat of an event and ``in_last`` the last beat of a jet. An event is
eight jets, jet 0 first. An empty jet is a single beat with ``in_keep`` 00 and
``in_last``. A beat with ``in_keep`` 00 and no ``in_last`` carries nothing.

There is no ready signal. An event is accepted or refused at its ``in_first``
beat, as the specification's event framing states, and a refused event raises
``out_drop`` for one cycle, one to four cycles after its ``in_first`` beat,
unless the third ``clk`` edge of a core reset comes first.

Results
-------

Each accepted event returns exactly eight result words, jet 0 first, each with
``out_valid`` high for one cycle. Jet 7's word has ``out_last``. Results of one
event are returned in order even when several tiles finish together, and
events are returned in the order they were accepted. Words of one event need
not be contiguous.

An empty jet needs no load and no merge, so its result has a fixed latency.
When every earlier result word has left before the cycle in which the empty
jet's beat is at the pins, its word is on ``out_valid`` exactly 24 cycles after
that cycle. Otherwise it follows the earlier words in order.

Configuration registers
-----------------------

The ring holds eight registers of 20 bits. Register r occupies bits 20r+19 to
20r of the ring. Bits above a register's width are stored in the ring, reset
to 0, and ignored by the tiles.

====  ===================  =====  =========  ===================================
addr  register             width  default    meaning
====  ===================  =====  =========  ===================================
0     SUBJET_MASS_MIN      20     0x00000    least subjet m2
1     SUBJET_MASS_MAX      20     0xFFFFF    greatest subjet m2
2     PAIR_MASS_MIN        20     0x00000    least pair m2
3     PAIR_MASS_MAX        20     0xFFFFF    greatest pair m2
4     SEPARATION_MIN       17     0x00000    least dR2 between the subjets
5     SEPARATION_MAX       17     0x1FFFF    greatest dR2 between the subjets
6     PRONG_MASK           8      0x0A       bit n accepts a subjet of n prongs
7     SUBJET_PT_MIN        14     0x0000     least subjet pt
====  ===================  =====  =========  ===================================

Ring protocol
~~~~~~~~~~~~~

On each rising edge of ``ring_clk``:

- with ``ring_shift`` high, the ring shifts one place toward bit 0: bit 159
  takes ``ring_in``, and ``ring_out`` shows the bit that leaves bit 0. A
  master that sends bit 0 of register 0 first has, after 160 shifts, the
  intended value in place.
- with ``ring_update`` high, the value held before this edge's shift is
  committed.

``ring_out`` is bit 0 of the shift register, so the ring passes its old value
on to the next block while a new one is shifted in. A commit is copied into
the core domain, and a commit, or a later one that replaces it, reaches the
tiles within 8 ring cycles plus 24 core cycles, unless the ring is reset
meanwhile.

Outcomes where requests meet
----------------------------

=========================================  =====================================
case                                       outcome
=========================================  =====================================
SRAM buffer reuse                          A feeder writes a buffer only after
                                           the tile has returned it, and the
                                           tile reads a buffer only after it
                                           was handed over, so a read and a
                                           write never meet on one address.
                                           A returned buffer may be written
                                           from the cycle in which
                                           ``jet_done`` is high.
configuration update and jets in flight    Each jet uses one whole
                                           configuration: the last whose
                                           broadcast ended before its tile
                                           started loading it. Once a tile
                                           uses a new configuration, its later
                                           jets never use an older one.
commit during a copy                       The last commit is copied once the
                                           running copy ends.
results of several tiles ready at once     Results leave in jet order, so a
                                           later tile waits for the earlier
                                           ones.
framing error (``in_first`` inside an      The open event is closed with its
event)                                     missing jets empty; those jets and
                                           the one in progress are flagged
                                           framing_error. The beat starts a
                                           new event.
beat outside an event                      Ignored.
event for a tile with no free buffer,      The whole event is refused, and
or a feeder still writing                  ``out_drop`` is high for one cycle.
more than SLOTS (11) constituents in a     The 11 hardest are kept, ties in
jet                                        arrival order, and the result is
                                           flagged truncated.
core reset alone                           Every beat while ``rst_n`` is low is
                                           dropped, with no ``out_drop``, and a
                                           beat in the first cycle after it
                                           rises may be too. After it,
                                           events are refused, with
                                           ``out_drop``, until the
                                           configuration has been copied; see
                                           the specification's resets.
ring reset alone                           The ring returns to its defaults;
                                           the core and the tiles keep their
                                           configuration.
=========================================  =====================================

Tile ports
----------

``dtf_tile`` is hardened once and placed eight times. Every port is
synchronous to ``clk`` and lies on the tile's south edge. Inputs are
registered at the tile's edge and outputs come straight from flip-flops.

==================  ====  =====  =============================================
port                dir   width  meaning
==================  ====  =====  =============================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronous reset, active low, already
                                 synchronized by the top
``scan_en``         in    1      scan shift enable
``scan_in``         in    2      scan chain inputs
``scan_out``        out   2      scan chain outputs
``wr_en``           in    1      SRAM write
``wr_addr``         in    6      SRAM word, buffer b in words 16b to 16b+15
``wr_data``         in    35     stored constituent: pt, eta and phi in bits
                                 33:0 as in the lane word, the charged flag
                                 in bit 34
``jet_valid``       in    1      a jet is handed over (one cycle)
``jet_buffer``      in    2      its SRAM buffer
``jet_count``       in    5      its constituent count, 0 to SLOTS
``jet_flags``       in    2      bit 0 truncated, bit 1 framing error
``jet_done``        out   1      the oldest handed-over buffer is free again
                                 (one cycle)
``res_valid``       out   1      a result is held
``res_data``        out   64     result word
``res_ack``         in    1      the result is taken in this cycle
``cfg_valid``       in    1      configuration word valid
``cfg_last``        in    1      last word of a broadcast
``cfg_addr``        in    3      register address
``cfg_data``        in    20     register value
==================  ====  =====  =============================================

A result moves in a cycle with both ``res_valid`` and ``res_ack`` high.
``res_ack`` is a single-cycle pulse, and ``res_valid`` stays high for one more
cycle after it. ``res_data`` holds the word while ``res_valid`` is high. The
top acknowledges each result once, and the next ``res_ack`` to the same tile
comes two or more cycles after the last one. The top hands over a jet only
after all its words are written, and never holds more than four jets of one
tile unreturned. Buffers are handed over in the order 0, 1, 2, 3, 0, and so on,
and returned in the same order. After its ``rst_n`` rises, a tile ignores its
inputs at the first four rising edges of ``clk``.
