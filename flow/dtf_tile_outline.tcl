# Written by flow/outline.py from the synthesized dtf_tile netlist.
set tile_width 119.232
set tile_height 84.240
