Run 9: early sign-off of the constraints
========================================

The sign-off command's early run (``--early``) held both levels' SDC to the
specification's limits in both modes, on the placed DEF of runs 7 and 8. It
was run from configurations kept outside the repository, which list the kit's
SRAM, the tile's views and the port entries below.

::

  dtf_tile   PASS sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3
  rainy_dtf  FAIL sdc 15 of 21
    fail derate/func: u_tile_0, u_tile_1, u_tile_2 and 5 more: derated 5%, with a typical view only (at least 10% each way)
    fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], ... no [[timing.port]] gives output_ns
    fail input_delay/shift, output_delay/shift: every port, no [[timing.port]] gives its budget

Three causes:

- The tile's views were written at SS and FF only, and the configuration gave
  the SS view for the typical corner too. Sign-off then treats the tile as a
  block with a typical view alone and asks 10% of derate on it. The flow now
  writes a third view at TT, each corner in its own session.
- The specification's port limits cover functional mode and not the scan
  ports. A configuration must give every port of the shift mode, and the scan
  ports of the functional mode, an entry of its own.
- The tile's port budgets (400 ps each way), its driver and its load are the
  tile's own and must stand in its configuration.

With a TT view and these entries the top passed as well:

::

  rainy_dtf  PASS sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3
  note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
  note: not proved here ... the multicycle paths ... constraints/rainy_dtf.func.sdc:28 to 31

=========================  ==============  ==============
level                      before          after
=========================  ==============  ==============
dtf_tile                   sdc 12 of 20    sdc 20 of 20
rainy_dtf                  sdc 15 of 21    sdc 21 of 21
=========================  ==============  ==============

The tile's first run failed on the missing port entries and on a ``clk``
without a driving cell, which every input now has.

The project's own configurations (``make early-tile`` and ``make early-top``)
were then run on the placed DEF of runs 10 and 11. The tile's failed on the
same eight items, since it gives no port entries. The top's stopped at once:

::

  ERROR sdc          0 of 1 items passed, 0 s
          error run: a macro's lib has no entry for TT, typical or typical

Still open: those configurations must name ``build/dtf_tile/dtf_tile_tt.lib``
and carry the port entries above, and the scan ports' multicycle paths need
their proof.
