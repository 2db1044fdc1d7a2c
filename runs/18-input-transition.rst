Input transition limit
======================

The hand-off Liberty views of release 1.3 gave their input pins the
max_transition of their largest table index, about 320 ps, and at that
transition the port timing tables read ``in_data`` at -14.0 ps of setup margin
at SS, while sign-off and flat timing passed with the driver of the
constraints. This record covers the derivation of a limit that every input
budget meets, and what it costs to lay the top out against the tile's limit.
Run 79 times the layouts of 54da42e, built in a fresh clone, and leaves
``final.def`` of both levels with the same MD5 sum.

Run 79: limits on the layouts of 54da42e
----------------------------------------

``make input-limits handoff-views`` and ``make port-table``. Each level was
timed from its final database and extraction as its views are written, one
session a corner, with the same transition set at every data input and raised
until the first input's slack fell below zero.

=====  ======  =====  ============  ================  ======================
level  corner  check  limit (ps)    binding input     driver at SS (ps)
=====  ======  =====  ============  ================  ======================
macro  SS      setup  173.4         ``in_data[97]``   11.6 to 43.6
macro  FF      hold   at least 320  none
tile   SS      setup  101.0         ``cfg_valid``     12.8 to 21.1
tile   FF      hold   at least 320  none
=====  ======  =====  ============  ================  ======================

The hand-off views carry 173 ps on 159 inputs of the macro and 101 ps on 82
inputs of the tile. Cut at those limits, the views' tables read ``in_data`` at
+6.4 ps and ``in_valid`` at +24.2 ps of setup margin at SS, and the tile's
least is ``cfg_valid`` at +1.9 ps, where the layout's timer leaves the binding
input 0.01 ps. The top drives the tiles' data inputs with at most 80.9 ps at
SS (``u_tile_1/wr_data[15]``) and 55.6 ps at FF.

Every refusal of the new checks was seen once on a bad input:

- with the tile's configuration budget raised from 400 to 700 ps in a scratch
  copy, the derivation stopped with ``dtf_tile fails setup at SS already at 0
  ps (cfg_valid, -268.42 ps), so no transition passes``
- a view with a clock and an output pin only: ``no data input pins, so no
  limit was written``
- a derivation without its limit line: ``no limit line, so the derivation did
  not finish``
- the tile's limit edited to 60 ps: ``u_tile_1/wr_data[15] is driven with
  80.9 ps at SS, over dtf_tile's limit of 60 ps``
- the tile's limit edited to 15 ps: ``the configured driver gives 21.1 ps at
  wr_addr[4] at SS, over the limit of 15 ps``

Run 80: the top laid out against the tile's limit
-------------------------------------------------

``make top input-limits handoff-views LIMITED_VIEWS=dtf_tile`` in a clone of
9b726e2 on a copy of run 79's build. The tile's own views took the limit, and
the top was built again from its floorplan in 17 min.

=======================================  ==========  ==========
top, flow's final report                 run 79      run 80
=======================================  ==========  ==========
setup at SS (ps)                         +17.0       +14.9
hold at FF (ps)                          +10.3       +5.9
hold at SS (ps)                          +33.0       +20.8
largest transition at tile inputs, SS    80.9 ps     60.4 ps
macro's input limit                      173.4 ps    273.8 ps
=======================================  ==========  ==========

The top's layout changed, its transitions at the tiles' inputs fell, and it
kept 2.1 ps less setup slack and 4.4 ps less hold slack at FF. The macro's limit moved with the rebuilt
stream paths, with ``in_data[97]`` still binding. The flow keeps the tile's
own views without the limit, so that the top keeps run 79's layout. Sign-off
was not run on either layout.
