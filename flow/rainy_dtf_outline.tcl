# Written by flow/outline.py from the synthesized rainy_dtf netlist.
set strip_height 14.040
set die_width 492.480
set die_height 198.288
