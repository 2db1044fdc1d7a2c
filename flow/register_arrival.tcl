# REGISTER CLOCK ARRIVAL
# The port budgets count from the mean clock arrival of the rising-edge registers, midway
# between early and late, with macros and clock gates left out (doc/integration.rst, Port
# budgets). These procedures give that mean for the level's own registers, and, at the top,
# for the whole macro with the blocks' registers that their views hide.

proc register_arrival_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

proc register_arrival {scene pin} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\([^)]+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "register_arrival: no rising arrival at [get_full_name $pin] in $scene"
}

# {count sum} of the arrivals at the level's own registers of the clock
proc register_arrival_sum {scene clock} {
    set sum 0.0
    set pins [register_arrival_pins $clock]
    foreach pin $pins {
        set sum [expr {$sum + [register_arrival $scene $pin]}]
    }
    list [llength $pins] $sum
}

# Written beside a block's view, one corner a session: the registers of the clock 'clk' and
# their mean arrival from the block's clock port, for a range of slews at that port. The
# view is timed without a driver, while in the macro the tree above drives the port.
set register_arrival_slews {0 10 20 30 40 50 60 80 100 150}

proc register_arrival_summary {file corner} {
    set scene [[lindex [sta::scenes] 0] name]
    set port [get_ports clk]
    set out [open $file w]
    puts $out "# Registers on clk and their mean clock arrival from the block's clock port by the port's slew, written with the timing view."
    foreach slew $::register_arrival_slews {
        set_input_transition $slew $port
        lassign [register_arrival_sum $scene [get_clocks clk]] count sum
        if {$count == 0} { error "register_arrival_summary: no registers on clk" }
        puts $out [format "corner %s registers %d slew_ps %.1f mean_ps %.3f" $corner $count $slew [expr {$sum / $count}]]
    }
    close $out
}

# The block's mean from its summary at a slew, linear between the written slews.
proc block_register_mean {text slew} {
    set table {}
    foreach {- count at mean} [regexp -all -inline {registers (\d+) slew_ps ([-\d.]+) mean_ps ([-\d.]+)} $text] {
        lappend table [list $at $mean]
    }
    if {[llength $table] < 2} { error "block_register_mean: unreadable clock summary" }
    for {set i 1} {$i < [llength $table]} {incr i} {
        lassign [lindex $table [expr {$i - 1}]] s0 m0
        lassign [lindex $table $i] s1 m1
        if {$slew >= $s0 && $slew <= $s1} {
            return [list $count [expr {$m0 + ($m1 - $m0) * ($slew - $s0) / ($s1 - $s0)}]]
        }
    }
    error "block_register_mean: slew $slew ps lies outside the summary's [lindex $table 0 0] to [lindex $table end 0] ps"
}

# The mean arrival of the whole macro at a corner, with each block's registers at the arrival
# of its clock pin plus their mean from the block's summary at the pin's slew, against the
# level's own mean. Returns {macro_mean own_mean}.
proc macro_register_arrival {scene blocks summaries} {
    lassign [register_arrival_sum $scene [get_clocks clk]] count sum
    if {$count == 0} { error "macro_register_arrival: no registers of the level on clk" }
    set own [expr {$sum / $count}]
    foreach block $blocks {
        set master [get_property $block ref_name]
        if {![dict exists $summaries $master]} { error "macro_register_arrival: no clock summary for $master" }
        set clock_pin ""
        foreach pin [get_pins -of_objects $block -filter "direction == input"] {
            if {[get_property $pin is_clock]} { set clock_pin $pin }
        }
        if {$clock_pin eq ""} { error "macro_register_arrival: no clock pin on [get_full_name $block]" }
        set at [register_arrival $scene $clock_pin]
        set slew [expr {([get_property $clock_pin slew_max_rise] + [get_property $clock_pin slew_min_rise]) / 2.0}]
        lassign [block_register_mean [dict get $summaries $master] $slew] block_count block_mean
        set sum [expr {$sum + $block_count * ($at + $block_mean)}]
        incr count $block_count
    }
    list [expr {$sum / $count}] $own
}

# STREAM INPUTS AGAINST THE WHOLE MACRO
# The stream inputs' setup budget at the top, from whichever comes later: the level's own mean
# or the whole macro's (doc/floorplan.rst, Clock trees). It is set again wherever the stage's
# parasitics change, since both means move with them.
proc stream_budget_for_macro {} {
    global hard_blocks corner corners core stream stream_budget
    if {![llength $hard_blocks]} return
    set_propagated_clock [all_clocks]
    set summaries {}
    foreach block $hard_blocks {
        set in [open build/$block/${block}_[string tolower $corner]_clock.txt]
        dict set summaries $block [read $in]
        close $in
    }
    set scene [expr {[llength $corners] > 1 ? $corner : [[lindex [sta::scenes] 0] name]}]
    set blocks {}
    foreach master $hard_blocks {
        lappend blocks {*}[get_cells -filter "ref_name == $master"]
    }
    lassign [macro_register_arrival $scene $blocks $summaries] macro_mean own_mean
    set lag [expr {max(0.0, $macro_mean - $own_mean)}]
    set_input_delay {*}$core -max [expr {$stream_budget + $lag}] $stream
    puts [format "stream inputs: macro mean %.1f ps, level's own %.1f ps at %s, setup budget %.1f ps" \
        $macro_mean $own_mean $corner [expr {$stream_budget + $lag}]]
}
