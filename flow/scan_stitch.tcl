set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF A NET
# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set found "none"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [$bterm getName]
        }
    }
    if {$found eq "none"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set found [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set found [clock_port [[single_input $inst] getNet]]
            }
        }
    }
    set clock_of_net($net) $found
    return $found
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

# DRIVER BEHIND BUFFERS
# The instance or port that drives a net, seen through buffers and inverters.
proc source_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return [list inst $driver]
        }
        set net [[single_input $driver] getNet]
        if {$net eq "NULL"} {
            return {none {}}
        }
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# FLIP-FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend domain_flops $domain $inst
    set domain_of($inst) $domain
}

# SYNCHRONIZERS
# A first stage is fed from another clock or an asynchronous port and feeds one flip-flop of
# its own clock. It is stitched right before that flip-flop, so that it feeds it alone and
# never ends a chain. A register that takes held data across feeds logic and needs no care.
set follower [dict create]
set captures 0
foreach inst $flops {
    lassign [source_of [[$inst findITerm D] getNet]] kind from
    set first 0
    if {$kind eq "port" && $from in $asynchronous_inputs} {
        set first 1
    } elseif {$kind eq "inst" && [info exists domain_of($from)] && $domain_of($from) ne $domain_of($inst)} {
        set first 1
    }
    if {!$first} continue
    set output [[$inst findITerm QN] getNet]
    set next {}
    foreach other $flops {
        if {$other eq $inst || $domain_of($other) ne $domain_of($inst)} continue
        lassign [source_of [[$other findITerm D] getNet]] other_kind other_from
        if {$other_kind eq "inst" && $other_from eq $inst} {
            lappend next $other
        }
    }
    if {[llength $next] != 1} {
        incr captures
        continue
    }
    dict set follower $inst [lindex $next 0]
}
set followers [dict values $follower]

# ORDER BY LOCATION
# A chain through a tall group runs north through its west half and back south through its
# east half, so that both ends lie near the pins on the south edge. A flat group is run
# west to east in a serpentine.
proc location {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc serpentine {units axis bands} {
    set along [expr {$axis eq "y" ? 1 : 0}]
    set across [expr {1 - $along}]
    set positions [lmap unit $units { lindex [location [lindex $unit 0]] $along }]
    set low [tcl::mathfunc::min {*}$positions]
    set high [expr {[tcl::mathfunc::max {*}$positions] + 1}]
    set step [expr {($high - $low) / double($bands)}]
    set binned {}
    foreach unit $units position $positions {
        dict lappend binned [expr {int(($position - $low) / $step)}] $unit
    }
    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
        if {![dict exists $binned $band]} continue
        set row [lsort -integer -command [list compare_across $across] [dict get $binned $band]]
        if {$band % 2} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
    }
    return $ordered
}

proc compare_across {index first second} {
    set a [lindex [location [lindex $first 0]] $index]
    set b [lindex [location [lindex $second 0]] $index]
    expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}
}

proc compare_x {first second} {
    compare_across 0 $first $second
}

proc chain_order {units} {
    set xs [lmap unit $units { lindex [location [lindex $unit 0]] 0 }]
    set ys [lmap unit $units { lindex [location [lindex $unit 0]] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set bands [expr {max(1, int(round(sqrt([llength $units] / 8.0))))}]
    if {$height <= $width || [llength $units] < 4} {
        return [serpentine $units x $bands]
    }
    set sorted [lsort -command compare_x $units]
    set half [expr {[llength $sorted] / 2}]
    set north [serpentine [lrange $sorted 0 [expr {$half - 1}]] y $bands]
    set south [lreverse [serpentine [lrange $sorted $half end] y $bands]]
    return [concat $north $south]
}

# CHAINS
set report [open build/$level/scan_chains.txt w]
puts $report "# [dict size $follower] synchronizers kept in order, $captures registers take held data across"
puts $report "chain scan_in scan_out clock flip-flops first last"
set chain_index 0
dict for {domain members} $domain_flops {
    set specs [lmap spec $scan_chains { expr {[lindex $spec 2] eq $domain ? $spec : [continue]} }]
    if {![llength $specs]} {
        error "[llength $members] flip-flops on clock $domain have no chain"
    }
    set units {}
    foreach inst $members {
        if {$inst in $followers} continue
        if {[dict exists $follower $inst]} {
            lappend units [list $inst [dict get $follower $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    set units [lsort -command compare_x $units]
    set count [llength $specs]
    set total [llength $units]
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $specs $chain] scan_in scan_out
        set share [lrange $units [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set ordered [concat {*}[chain_order $share]]

        set in_port [$block findBTerm $scan_in]
        set out_port [$block findBTerm $scan_out]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            error "no port $scan_in or $scan_out"
        }
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $scan_in]
            $in_port connect $net
        }
        foreach inst $ordered {
            [$inst findITerm SI] connect $net
            set net [net_of [$inst findITerm QN] "scan_link_[$inst getId]"]
        }

        # The port's old driver (a tie through a buffer) goes once nothing reads it.
        set old [$out_port getNet]
        if {$old ne "NULL"} {
            $out_port disconnect
            set dead [list $old]
            while {[llength $dead]} {
                set dead [lassign $dead unread]
                if {[llength [$unread getBTerms]]} continue
                set loads [lmap iterm [$unread getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
                if {[llength $loads]} continue
                foreach iterm [$unread getITerms] {
                    set inst [$iterm getInst]
                    if {![regexp {^(BUF|TIE|INV|HB)} [[$inst getMaster] getName]]} continue
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend dead [$input getNet]
                        }
                    }
                    odb::dbInst_destroy $inst
                }
                odb::dbNet_destroy $unread
            }
        }
        $out_port connect $net
        puts $report [list $chain_index $scan_in $scan_out $domain [llength $ordered] \
            [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
        incr chain_index
    }
}
close $report
