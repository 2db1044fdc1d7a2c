# CLOCK GROUPS
# The top's registers are clocked by what they talk to, as offsets from the balanced tree
# (doc/floorplan.rst, Clock trees). Each group is found by its paths: the registers that
# launch into the blocks' inputs, and those that capture from the blocks' outputs, with
# every register behind the same clock gates. The blocks' own clock pins are a group too.
# An offset is built by buffers ahead of the group's gates, blocks and ungated registers,
# picked by the delay that they add at the slow corner, and kept from later repairs.

proc clock_gate_of {pin} {
    # The clock gate that a register's clock passes last, or "" for an ungated register.
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} { return $cell }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1} { return "" }
        set net [get_nets -of_objects $input]
    }
    return ""
}

proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} { return $pin }
    }
    return ""
}

# Where a group's offset is built, one entry for each gate and for each net that drives some of
# its ungated registers, or for each ungated register with 'each': {pins probe gate}, with the pins that the offset goes ahead of, the pin
# whose arrival measures it, and the gate, if any, whose size can set it instead.
proc clock_group_entries {registers {each 0}} {
    set gates {}
    set entries {}
    set ungated [dict create]
    foreach register $registers {
        set pin [clock_pin_of $register]
        if {$pin eq ""} continue
        set gate [clock_gate_of $pin]
        if {$gate eq "" && $each} {
            lappend entries [list [list $pin] $pin ""]
        } elseif {$gate eq ""} {
            dict lappend ungated [get_full_name [get_nets -of_objects $pin]] $pin
        } elseif {[lsearch -exact $gates [get_full_name $gate]] < 0} {
            lappend gates [get_full_name $gate]
            set output [get_pins -of_objects $gate -filter "direction == output"]
            lappend entries [list [list [clock_pin_of $gate]] $output $gate]
        }
    }
    dict for {net pins} $ungated {
        lappend entries [list $pins [lindex $pins 0] ""]
    }
    return $entries
}

proc block_entries {blocks} {
    lmap block $blocks {
        set pin [clock_pin_of $block]
        list [list $pin] $pin ""
    }
}

proc block_data_pins {blocks direction} {
    set pins {}
    foreach block $blocks {
        foreach pin [get_pins -of_objects $block -filter "direction == $direction"] {
            if {![get_property $pin is_clock] && ![string match scan_* [get_property $pin lib_pin_name]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc register_cells {objects} {
    set cells {}
    foreach object $objects {
        if {[catch {get_cells -of_objects $object} cell] || $cell eq ""} continue
        if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} { lappend cells $cell }
    }
    return [lsort -unique $cells]
}

# Mean arrival midway between early and late at the slow corner, as the clock reports take it.
proc mean_clock_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
        if {[regexp {\([^)]+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count == 0} { return "" }
    return [expr {$sum / $count}]
}

# Registers on the paths of the level's data ports, whose clock stays within the port-skew
# limit of the mean.
proc port_registers {} {
    global asynchronous_inputs
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_name $port]
        if {[string match scan_* $name] || [lsearch -exact $asynchronous_inputs $name] >= 0} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_name $port]]} { lappend outputs $port }
    }
    concat [register_cells [get_fanout -from $inputs -endpoints_only -flat]] \
        [register_cells [get_fanin -to $outputs -startpoints_only -flat]]
}

# LEAD
# Buffers ahead of an entry while the tree is built make the builder clock its registers that
# much earlier; they come out once the tree stands.
proc insert_lead {entries cells} {
    set lead {}
    set index 0
    foreach entry $entries {
        set loads [lindex $entry 0]
        foreach cell $cells {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
                -buffer_name clk_lead_$index -net_name clk_lead_$index]
            lappend lead $buffer
            set loads [get_pins -of_objects $buffer -filter "direction == input"]
            incr index
        }
    }
    foreach buffer $lead {
        set_dont_touch $buffer
    }
    return $lead
}

proc remove_lead {lead probes} {
    set before [mean_clock_arrival $probes]
    foreach buffer $lead {
        unset_dont_touch $buffer
    }
    if {[llength $lead]} {
        remove_buffers $lead
    }
    estimate_parasitics -placement
    set after [mean_clock_arrival $probes]
    puts [format "clock lead: %d buffers out, registers %.1f ps earlier" [llength $lead] [expr {$before - $after}]]
}

proc insert_offset {pins cell depth name} {
    set buffers {}
    set loads $pins
    for {set level 0} {$level < $depth} {incr level} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
            -buffer_name clk_offset_${name}_$level -net_name clk_offset_${name}_$level]
        lappend buffers $buffer
        set loads [get_pins -of_objects $buffer -filter "direction == input"]
    }
    return $buffers
}

# The ways to build an offset at an entry, each {kind value}: none, a gate size, or
# buffers in a row {depth cell}.
proc offset_choices {gate gate_sizes cells} {
    set choices {{none {}}}
    if {$gate ne ""} {
        foreach master $gate_sizes {
            lappend choices [list gate $master]
        }
    }
    foreach depth {1 2} {
        foreach cell $cells {
            lappend choices [list buffers [list $depth $cell]]
        }
    }
    return $choices
}

proc apply_offset {entry choice name} {
    lassign $entry pins probe gate
    lassign $choice kind value
    switch $kind {
        none { return {} }
        gate {
            set previous [get_property $gate ref_name]
            replace_cell $gate $value
            return [list gate $gate $previous]
        }
        buffers {
            lassign $value depth cell
            return [list buffers [insert_offset $pins $cell $depth $name]]
        }
    }
}

proc undo_offset {undo} {
    lassign $undo kind object previous
    switch $kind {
        gate { replace_cell $object $previous }
        buffers { if {[llength $object]} { remove_buffers $object } }
    }
}

# Each entry takes the choice whose added delay at its probe comes closest to the target. A
# second pass tries every entry again with the others' choices in place, since buffers ahead
# of a gate and those on a shared net change each other's loads.
proc build_clock_offset {name entries target gate_sizes cells} {
    if {![llength $entries]} {
        puts "clock group $name: no registers"
        return
    }
    set probes [lmap entry $entries {lindex $entry 1}]
    set before [mean_clock_arrival $probes]
    set starts [lmap probe $probes {mean_clock_arrival [list $probe]}]
    set applied [lmap entry $entries {list}]
    foreach pass {1 2} {
        set index 0
        foreach entry $entries start $starts {
            undo_offset [lindex $applied $index]
            set best ""
            foreach choice [offset_choices [lindex $entry 2] $gate_sizes $cells] {
                set undo [apply_offset $entry $choice ${name}_trial]
                estimate_parasitics -placement
                set error [expr {abs([mean_clock_arrival [list [lindex $entry 1]]] - $start - $target)}]
                undo_offset $undo
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $choice]
                }
            }
            lset applied $index [apply_offset $entry [lindex $best 1] ${name}_${index}_$pass]
            estimate_parasitics -placement
            incr index
        }
    }
    set buffers 0
    set gates 0
    foreach undo $applied {
        lassign $undo kind object
        switch $kind {
            buffers {
                foreach buffer $object {
                    set_dont_touch $buffer
                    incr buffers
                }
            }
            gate {
                set_dont_touch $object
                incr gates
            }
        }
    }
    set after [mean_clock_arrival $probes]
    puts [format "clock group %s: %d entries, %d buffers, %d gates resized, offset %.1f ps for %.1f" \
        $name [llength $entries] $buffers $gates [expr {$after - $before}] $target]
}
