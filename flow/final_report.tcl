set corners {SS FF}
source flow/setup.tcl
read_db build/$level/final.odb

# The parasitics come first, so that the port budgets take the registers' extracted arrivals,
# as sign-off reads them.
read_spef build/$level/final.spef
set ::clock_tree_built 1
set ::signoff_budgets 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

set stage final
source flow/report_stage.tcl
source flow/report_clock.tcl
