# Written by flow/outline.py from the synthesized dtf_tile netlist.
set tile_width 115.776
set tile_height 86.400
