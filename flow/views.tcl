source flow/setup.tcl
read_db build/$level/place.odb

# The views are timed without port drivers, whose delay would land in every arc.
set timing_view 1
source flow/constraints.tcl
estimate_parasitics -placement

set corner_name [string tolower $corner]
write_timing_model -library_name ${level}_$corner_name -cell_name $level build/$level/${level}_$corner_name.lib

# The abstract closes every layer that the tile uses, so the top crosses it on M7 alone.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
}
