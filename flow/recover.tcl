set corners {SS FF}
source flow/setup.tcl
read_db build/$level/route.odb

# The recovery times the routed wires as sign-off extracts them (flow/extract.tcl), read ahead
# of the constraints so that the port budgets take the extracted arrivals. The swaps keep every
# wire as it is.
read_spef build/$level/route.spef
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

set rules $platform/rcx_patterns.rules

set reports build/$level/reports
file mkdir $reports

# The worst setup slack at any pin of a cell, or nothing for a cell that drives a clock or a
# constant. Clock buffers and clock gates are left alone, so the trees keep their balance and
# one threshold voltage. The timer gives clock pins the slack of the paths they launch, so a
# clock cell is found by the clocks at its output.
proc setup_slack {inst} {
    set worst ""
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {[get_property $pin direction] eq "output"
            && ($slack eq "" || $slack eq "INF" || [llength [get_property $pin clocks]] > 0)} {
            return ""
        }
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc hold_slack {inst} {
    set worst ""
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc twin {master vt} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master "_ASAP7_75t_$vt" name
    return [lindex [get_lib_cells -quiet */$name] 0]
}

proc standard_cell_leakage {corner file} {
    report_power -scene $corner -digits 6 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total
    regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro
    return [expr {1e3 * ($total - $macro)}]
}

proc vt_counts {} {
    set counts {}
    foreach vt {R L SL} {
        dict set counts $vt [llength [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_$vt"]]
    }
    return $counts
}

set leakage_before [standard_cell_leakage SS $reports/recover_power_before.txt]
set counts_before [vt_counts]

# THRESHOLD VOLTAGE RECOVERY
# Cells with slack to spare move to the next higher threshold voltage, most slack first. A cell
# whose own slack then falls below the margin, or a flip-flop whose hold slack does, goes back.
# The swapped cells keep their footprint and pins, so the routing stands as it is.
proc recovery_candidates {from} {
    global recovery_setup_margin
    set candidates {}
    sta::find_requireds
    foreach inst [get_cells -hierarchical *] {
        set master [get_property $inst ref_name]
        if {![string match "*_ASAP7_75t_$from" $master] || [string match ICG* $master]} {
            continue
        }
        set slack [setup_slack $inst]
        if {$slack ne "" && $slack >= $recovery_setup_margin} {
            lappend candidates [list $inst $slack $master]
        }
    }
    return [lsort -real -decreasing -index 1 $candidates]
}

proc too_late {inst master} {
    global recovery_setup_margin recovery_hold_margin
    set slack [setup_slack $inst]
    if {$slack eq "" || $slack < $recovery_setup_margin} {
        return 1
    }
    if {[string match SDF* $master]} {
        set hold [hold_slack $inst]
        return [expr {$hold ne "" && $hold < $recovery_hold_margin}]
    }
    return 0
}

# In groups with one timing update each. A group grows while few of its cells go back and
# shrinks while many do. Cells of one group that share a path can all go back together, so
# each step ends with the cells that are left, one at a time.
proc recover_in_groups {from to} {
    global recovery_setup_margin swapped_cells
    set candidates [recovery_candidates $from]
    set group_size 2000
    set swapped 0
    set returned 0
    set next 0
    while {$next < [llength $candidates]} {
        set group {}
        sta::find_requireds
        foreach candidate [lrange $candidates $next [expr {$next + $group_size - 1}]] {
            lassign $candidate inst slack master
            set slack [setup_slack $inst]
            if {$slack ne "" && $slack >= $recovery_setup_margin} {
                lappend group [list $inst $master]
            }
        }
        incr next $group_size
        foreach member $group {
            lassign $member inst master
            replace_cell $inst [twin $master $to]
        }

        sta::find_requireds
        set late {}
        foreach member $group {
            lassign $member inst master
            if {[too_late $inst $master]} {
                lappend late $member
            } else {
                dict set swapped_cells $inst [twin $master $from]
            }
        }
        foreach member $late {
            lassign $member inst master
            replace_cell $inst [twin $master $from]
        }
        incr swapped [expr {[llength $group] - [llength $late]}]
        incr returned [llength $late]

        if {[llength $late] < 0.05 * [llength $group]} {
            set group_size [expr {min(2 * $group_size, 16000)}]
        } elseif {[llength $late] > 0.25 * [llength $group]} {
            set group_size [expr {max($group_size / 2, 250)}]
        }
    }
    puts "recovery $from to $to in groups: [llength $candidates] candidates, $swapped swapped, $returned went back"
}

# One cell at a time, each with its own timing update, for the cells that the groups left.
proc recover_singly {from to} {
    global recovery_setup_margin swapped_cells
    set candidates [recovery_candidates $from]
    set swapped 0
    foreach candidate $candidates {
        lassign $candidate inst slack master
        set slack [setup_slack $inst]
        if {$slack eq "" || $slack < $recovery_setup_margin} {
            continue
        }
        replace_cell $inst [twin $master $to]
        if {[too_late $inst $master]} {
            replace_cell $inst [twin $master $from]
        } else {
            dict set swapped_cells $inst [twin $master $from]
            incr swapped
        }
    }
    puts "recovery $from to $to singly: [llength $candidates] candidates, $swapped swapped"
}

set swapped_cells {}
recover_in_groups SL L
recover_singly SL L
recover_in_groups L R
recover_singly L R

# A swapped flip-flop also changes the load on its clock net, and a swapped cell the load on
# its drivers, so a few paths without a swapped cell of their own move. Swapped cells that end
# below the margin go back until none is left.
for {set round 1} {$round <= 4} {incr round} {
    sta::find_requireds
    set late {}
    dict for {inst lower} $swapped_cells {
        set slack [setup_slack $inst]
        if {$slack ne "" && $slack < $recovery_setup_margin} {
            lappend late $inst
        }
    }
    if {[llength $late] == 0} {
        break
    }
    foreach inst $late {
        replace_cell $inst [dict get $swapped_cells $inst]
        dict unset swapped_cells $inst
    }
    puts "recovery round $round: [llength $late] cells went back"
}

# SPEED-UP TO THE KEPT MARGIN
# The routed layout can end below the slack that the level keeps at sign-off, since the repairs
# before routing judge estimated wires. Cells on such paths take the next lower threshold voltage,
# worst paths first, which keeps footprint and routing. A move goes back when it leaves a cell
# with less hold slack at FF than the recovery allows.
proc lower_twin {master} {
    foreach {from to} {R L L SL} {
        if {[string match "*_ASAP7_75t_$from" $master]} {
            return [twin $master $to]
        }
    }
    return ""
}

proc speed_up_paths {margin} {
    global recovery_hold_margin
    set moved 0
    set returned 0
    for {set round 1} {$round <= 10} {incr round} {
        sta::find_requireds
        set ends [find_timing_paths -path_delay max -scenes SS -slack_max $margin \
            -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            break
        }
        set changed {}
        foreach end $ends {
            foreach point [get_property $end points] {
                set inst [get_cells -quiet -of_objects [get_property $point pin]]
                if {$inst eq "" || [dict exists $changed [get_full_name $inst]]} {
                    continue
                }
                set master [get_property $inst ref_name]
                set slack [setup_slack $inst]
                set faster [lower_twin $master]
                if {$slack eq "" || $slack >= $margin || $faster eq "" || [string match ICG* $master]} {
                    continue
                }
                replace_cell $inst $faster
                dict set changed [get_full_name $inst] [list $inst $master]
            }
        }
        if {[dict size $changed] == 0} {
            break
        }

        sta::find_requireds
        set back 0
        dict for {name entry} $changed {
            lassign $entry inst master
            set hold [hold_slack $inst]
            if {$hold ne "" && $hold < $recovery_hold_margin} {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
                incr back
            }
        }
        incr moved [expr {[dict size $changed] - $back}]
        incr returned $back
        puts [format "speed-up round %d: %d paths below %.1f ps, %d cells moved, %d went back, worst %.1f ps" \
            $round [llength $ends] $margin [dict size $changed] $back [worst_slack -max -scene SS]]
        if {$back == [dict size $changed]} {
            break
        }
    }
    puts "speed-up: $moved cells to a lower threshold voltage, $returned went back"
    return $moved
}

set sped_up [speed_up_paths $kept_setup_margin]

# Slack on the extracted wires once the swaps are done, ahead of the routed repair.
set recovered_setup [worst_slack -max -scene SS]
set recovered_hold [worst_slack -min -scene FF]

set swaps [open $reports/recover_swaps.txt w]
dict for {inst lower} $swapped_cells {
    puts $swaps "[get_full_name $inst] [get_property $inst ref_name] [get_name $lower]"
}
close $swaps

# TIMING REPAIR ON EXTRACTED WIRES
# The routed repair mends what the swaps moved on paths of their own, mostly hold on the
# shift paths where the clock's arrival changed by a few ps. It judges its rounds on the
# router's own extraction, which differs from sign-off's, so it runs only where sign-off's
# extraction shows a miss: setup below 0, hold below the margin, or a slew or load limit.
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "after the swaps: setup %.1f ps, hold %.1f ps, %d slew or load violations" \
    $recovered_setup $recovered_hold $limit_violations]
if {$recovered_setup < 0 || $recovered_hold < $hold_margin || $limit_violations > 0} {
    hook_routed_repair $setup_margin $hold_margin $rules $route_time_limit
}

# RESULT
set leakage_after [standard_cell_leakage SS $reports/recover_power_after.txt]
set counts_after [vt_counts]
set summary [open $reports/recover_leakage.txt w]
puts $summary [format "standard-cell leakage at SS %.3f mW before, %.3f mW after" $leakage_before $leakage_after]
puts $summary [format "%d cells moved to a lower threshold voltage to keep %.1f ps of setup at SS" $sped_up $kept_setup_margin]
puts $summary [format "after the swaps, on sign-off's extraction: setup %.1f ps at SS, hold %.1f ps at FF, %d slew or load violations" $recovered_setup $recovered_hold $limit_violations]
foreach vt {R L SL} {
    puts $summary [format "%-3s cells %7d before %7d after" $vt [dict get $counts_before $vt] [dict get $counts_after $vt]]
}
close $summary

write_db build/$level/recover.odb

# CHECKS
set violations [hook_route_violations $reports/recover_check.rpt]
set antennas [check_antennas -report_file $reports/recover_antenna.rpt]
set checks [open $reports/recover_checks.txt w]
puts $checks "router violations $violations"
puts $checks "antenna violations $antennas"
close $checks

hook_extract_for_timing $rules
set stage recover
source flow/report_stage.tcl

if {$violations > 0 || $antennas > 0} {
    error "$violations router violations and $antennas antenna violations are left"
}
