Run 3: scan ports timed as functional ports
===========================================

This run placed the throwaway top (the same floorplan, tiles and ports as the
real one). Its two worst paths were scan paths that carry nothing in
functional mode:

::

  Startpoint: column[1].u_tile (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[3] (output port clocked by clk)
                     -320.0  367.7   output external delay
                             -93.1   slack (VIOLATED)

  Startpoint: scan_en (input port clocked by clk)
                        20.0    2.2  519.2 v column[1].u_tile/scan_en (dtf_tile)
                      -219.8  467.9   library setup time
                             -51.3   slack (VIOLATED)

Every tile chain ends at a scan output in the output group at the east end of
the die, up to 500 um from its tile, and ``scan_en`` fans out to every scan
flip-flop. In functional mode ``scan_en`` is held at 0 and the scan outputs are
ignored. The flow leaves ``scan_en`` free so that shift paths get hold repair,
which exposed it to the core period.

Fix: in functional mode the scan ports get four core cycles for setup, with
their hold checks kept at the launch edge (``constraints/rainy_dtf.func.sdc``).
The flow gives ``scan_en`` the same relief (``flow/constraints.tcl``). Shift
mode times every scan path at 10 ns as before.

=============================  ===========  ==================================
path                           before (ps)  after (ps)
=============================  ===========  ==================================
tile scan_out to top scan_out  -93.1        met (not among the worst 20 paths)
scan_en to tile scan_en        -51.3        met
worst path of the real top     --           +42.0 (run 6)
=============================  ===========  ==================================

Sign-off notes that the multicycle paths need the project's own proof or
assertion, which is not written yet.
