source flow/setup.tcl
read_db build/$level/final.odb
read_spef build/$level/final.spef

# The budgets are timed as the views time them, without port drivers and with the clock tree
# propagated, so that the limit holds for the tables that the views carry.
set timing_view 1
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# INPUTS
# Clock inputs are left out. Their transition moves the insertion delay and the registers' mean
# arrival that the budgets count from, which the views' clock tables carry by their own index.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
if {![llength $inputs]} {
    error "input_transition: $level has no data inputs"
}

# SS is timed for setup and FF for hold, as the views are written, one corner a session.
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set slack_property [expr {$check eq "hold" ? "slack_min" : "slack_max"}]

# {port slack} of the input with the least slack at a transition, unconstrained inputs aside
proc worst_input {slew} {
    global inputs slack_property
    set_input_transition $slew $inputs
    set worst {}
    foreach port $inputs {
        set slack [get_property $port $slack_property]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        if {![llength $worst] || $slack < [lindex $worst 1]} {
            set worst [list [get_full_name $port] $slack]
        }
    }
    if {![llength $worst]} {
        error "input_transition: no input of $level has a $check check"
    }
    return $worst
}

# SEARCH
# The scan runs in steps up to the views' largest transition index, past which their tables
# only extrapolate, and bisection then closes on the edge between the last step that passes
# and the first that fails.
set largest 320.0
set step 10.0
set resolution 0.1

lassign [worst_input 0.0] port slack
if {$slack < 0} {
    error [format "input_transition: %s fails %s at %s already at 0 ps (%s, %.2f ps), so no transition passes" \
        $level $check $corner $port $slack]
}
set passing 0.0
set failing ""
for {set slew $step} {$slew <= $largest} {set slew [expr {$slew + $step}]} {
    lassign [worst_input $slew] port slack
    if {$slack < 0} {
        set failing $slew
        break
    }
    set passing $slew
}
if {$failing ne ""} {
    while {$failing - $passing > $resolution} {
        set middle [expr {($passing + $failing) / 2.0}]
        lassign [worst_input $middle] port slack
        if {$slack < 0} {
            set failing $middle
        } else {
            set passing $middle
        }
    }
}

# REPORT
set out [open build/$level/input_transition_[string tolower $corner].txt w]
puts $out "# Input transition limit of $level on the views' budgets, from flow/input_transition.tcl."
if {$failing eq ""} {
    lassign [worst_input $passing] binding binding_slack
    puts $out [format "limit corner %s check %s slew_ps %.1f bound index binding %s slack_ps %.2f" \
        $corner $check $passing $binding $binding_slack]
} else {
    lassign [worst_input $failing] - failing_slack
    lassign [worst_input $passing] binding binding_slack
    puts $out [format "limit corner %s check %s slew_ps %.1f bound slack binding %s slack_ps %.2f failing_ps %.1f failing_slack_ps %.2f" \
        $corner $check $passing $binding $binding_slack $failing $failing_slack]
}

# Each input's own slack at the limit
foreach port $inputs {
    set slack [get_property $port $slack_property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    puts $out [format "input %s slack_ps %.2f" [get_full_name $port] $slack]
}

# DRIVERS
# The constraints are read again with their own port drivers, as sign-off times the level, for
# the transition that the configured driver gives at each input.
set timing_view 0
set signoff_budgets 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
foreach port $inputs {
    set slew [expr {max([get_property $port actual_rise_transition_max], [get_property $port actual_fall_transition_max])}]
    puts $out [format "driver %s slew_ps %.2f" [get_full_name $port] $slew]
}

# BLOCK INPUTS
# The largest transition that the level drives into each block's data inputs, against which
# the block's own limit is checked.
foreach block $hard_blocks {
    foreach cell [get_cells -filter "ref_name == $block"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            puts $out [format "block %s %s slew_ps %.2f" $block [get_full_name $pin] $slew]
        }
    }
}
close $out
