set corners {SS FF}
source flow/setup.tcl
read_db build/$level/recover.odb
set ::clock_tree_built 1
set ::signoff_budgets 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# FILL
# The placement blockages only kept room for repair, and every row is filled.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_placement

# The fill must leave the routing clean.
set reports build/$level/reports
file mkdir $reports
set violations [hook_route_violations $reports/final_drc.rpt]
if {$violations > 0} {
    error "$violations router violations after fill"
}

write_db build/$level/final.odb
write_def build/$level/final.def
write_verilog -remove_cells $fill_cells build/$level/final.v
write_sdc build/$level/final.sdc
