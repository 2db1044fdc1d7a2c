# Written by flow/outline.py from the synthesized rainy_dtf netlist.
set strip_height 16.200
set die_width 506.304
set die_height 196.128
