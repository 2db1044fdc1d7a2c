source flow/setup.tcl
read_db build/$level/scan.odb
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density -random_seed $place_seed

# SPARE CELLS
# The clusters stand still through the timing-driven placement, which places the logic
# around them, and are legalized with it. The stitcher then finds their flip-flops.
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
buffer_ports

# PLACEMENT
global_placement -skip_initial_place -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
foreach inst $spares {
    $inst setPlacementStatus PLACED
}
detailed_placement

# Legalized once, the spares keep their places through every later repair.
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

write_db build/$level/place.odb
write_def build/$level/place.def
write_verilog build/$level/place.v

source flow/report_place.tcl
