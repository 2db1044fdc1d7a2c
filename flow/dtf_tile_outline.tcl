# Written by flow/outline.py from the synthesized dtf_tile netlist.
set tile_width 131.328
set tile_height 94.500
