# Written by flow/outline.py from the synthesized rainy_dtf netlist.
set strip_height 16.200
set die_width 554.688
set die_height 216.648
