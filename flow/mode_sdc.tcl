source flow/setup.tcl
read_db build/$level/final.odb
read_spef build/$level/final.spef

# The budgets count from the registers' mean clock arrival on the routed tree. Writing the
# mode's constraints back out resolves that reference into plain commands.
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
# The session times one corner, from the environment, so the reference is the register
# nearest that corner's mean, as sign-off names it.
write_sdc -no_timestamp build/$level/${level}_${mode}_[string tolower $corner].sdc
