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

# ROUTED SLACK
# The last routed stage fails on negative setup at SS or negative hold at SS or FF, unless
# signoff/pending lists the miss under routed_setup_LEVEL or routed_hold_LEVEL.
set open_items {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} continue
        if {![regexp {^(\S+)\s+\S} $line -> key]} {
            error "signoff/pending line $number gives no reason: $line"
        }
        lappend open_items $key
    }
    close $file
}

set misses {}
set setup_slack [worst_slack -max -scene SS]
set text [format "setup at SS %.1f ps" $setup_slack]
if {$setup_slack < 0} {
    lappend misses routed_setup_$level $text
}
foreach name {SS FF} {
    set hold_slack [worst_slack -min -scene $name]
    append text [format ", hold at %s %.1f ps" $name $hold_slack]
    if {$hold_slack < 0} {
        lappend misses routed_hold_$level [format "hold at %s %.1f ps" $name $hold_slack]
    }
}
puts "routed slack: $text"

set failed 0
foreach {key miss} $misses {
    if {$key in $open_items} {
        puts "routed slack: $miss, listed as $key in signoff/pending"
    } else {
        puts "routed slack: $miss, not listed in signoff/pending"
        set failed 1
    }
}
if {$failed} {
    error "$level misses routed slack at its last routed stage"
}
