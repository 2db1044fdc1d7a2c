# Steps of the layout flow that OpenROAD's own commands do not cover, written with laypnr's.
# Every layout script reaches them through flow/setup.tcl.

# CLOCK TREE
# The skew limit also stops the builder from spending skew on timing.
proc hook_build_tree {buffers root max_skew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew
}

proc hook_even_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# DETAILED ROUTE
# A route that has not closed within its time stops with its violations left.
proc hook_detailed_route {report seconds} {
    detailed_route -output_drc $report -droute_time_limit $seconds -verbose 1
}

# Repairs on laypnr's extraction, routes and extracts again, and takes back a round that loses.
proc hook_routed_repair {setup_margin hold_margin rules seconds} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [list -droute_time_limit $seconds]
}

# The router's checker on the standing wires: the count, and the markers in the report.
proc hook_route_violations {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# EXTRACTION
proc hook_extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# TIMER
# Gate inputs that switch together are timed one at a time, as OpenSTA times them at sign-off.
# The default slowed some chains by up to 22 ps an arc, more of them under case analysis.
set_joint_inputs 0
