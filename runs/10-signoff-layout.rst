Run 20: sign-off's timing and layout checks on the routed levels
================================================================

The sign-off command extracted both final DEFs afresh and ran its timing,
electrical, clock, placement and routing checks on the layouts of runs 15
and 19:

::

  signoff run signoff/dtf_tile.toml --only slack,electrical,clocks,placement,routing --out build/flow2/signoff-tile
  signoff run signoff/rainy_dtf.toml --only slack,electrical,clocks,placement,routing --out build/flow2/signoff-top

Every check passed at both levels (placement 4 of 4, electrical 13 of 13,
slack 36 of 36, routing 6 of 6, clocks 10 of 10 at the tile and 16 of 16 at the
top). The tile took 5 min and the top 6 min 24 s on 8 cores.

==========================  ==============  ==============  ==============  ==============
figure                      tile, flow      tile, sign-off  top, flow       top, sign-off
==========================  ==============  ==============  ==============  ==============
setup WNS at SS (ps)        +15.3           +21.5           +11.0           +4.5
setup WNS at TT (ps)        --              +138.0          --              +153.4
setup WNS at FF (ps)        +172.4          +174.4          +169.7          +200.6
hold at SS (ps)             +25.0           +24.8           +28.4           +28.2
hold at TT (ps)             --              +14.3           --              +16.8
hold at FF (ps)             +9.1            +9.0            +11.0           +10.9
clock latency at SS (ps)    251.6           251.0           430.8           444.7
clock skew (ps)             21.8 (spread)   22.8            23.7 (spread)   23.9
port skew (ps)              --              12.3            --              9.0
clock slew (ps)             --              29.1            --              28.6
router violations           0               0               0               0
wire length (um)            --              176,638         --              347,093
==========================  ==============  ==============  ==============  ==============

Hold agrees within 0.2 ps at every corner. Setup agrees within 7 ps, with
sign-off better than the flow at the tile and worse at the top. The top's
worst path by sign-off is the one that was closest in the flow, the first
configuration stage into tile 1:

::

  Startpoint: u_config.g_stage[0].data_q[0]$_DFF_P_
  Endpoint: u_tile_1 (rising edge-triggered flip-flop clocked by clk)
                                          0.0045   slack (MET)

Sign-off times the top through the tile's Liberty views, not flat. A flat
session of our own (SS, both final netlists, each level's extracted wires) put the mean clock arrival of the 4,486 top registers at 430.8 ps and
that of the 59,840 tile registers at 428.0 ps, so the top's tree balances the
tiles as intended. The same session reported a setup miss of 52 ps inside
tile 1 (``tests.pair_mass[1]`` to ``tests.result[63]``), a path that the tile
alone times at +83 ps with the same loads and slews. Its OA222 cells read
13 ps slower each in the flat session, which we could not explain, so that
flat setup figure is not taken as a result.

Not run here: the rest of sign-off (equivalence, DRC and LVS on the GDS, power,
IR drop, crossings and the RTL checks).
