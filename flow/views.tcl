source flow/setup.tcl
read_db build/$level/final.odb
read_spef build/$level/final.spef

# The views are timed without port drivers, whose delay would land in every arc, and with
# the clock tree propagated, so that each view carries the block's insertion delay.
set timing_view 1
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

set corner_name [string tolower $corner]
write_timing_model -library_name ${level}_$corner_name -cell_name $level build/$level/${level}_$corner_name.lib

# The view hides the block's registers, whose clock arrival sets the mean that the level above
# counts its port budgets from in flat timing. Their number and mean arrival from the block's
# clock port, midway between early and late, are written beside the view.
source flow/register_arrival.tcl
register_arrival_summary build/$level/${level}_${corner_name}_clock.txt $corner

# The abstract closes every layer that the block uses, so the level above crosses it only on
# the layers over it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
}
