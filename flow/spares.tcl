set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# CELLS AFTER THE FIRST PLACEMENT
set standard {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lappend standard $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# GROUPS OF EQUAL CELL COUNT
# The cells are cut in two along the longer side of their spread, in proportion to the
# clusters that each side takes, until every group takes one cluster. A cluster then stands at
# its group's median, which keeps it among cells, off the SRAM and out of the channels.
proc split_groups {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc group_sites {points count} {
    set sites {}
    foreach group [split_groups $points $count] {
        lappend sites [list [median [lmap point $group {lindex $point 0}]] [median [lmap point $group {lindex $point 1}]]]
    }
    return $sites
}

# CLUSTER SITES
# One cluster for every spare_cells_per_cluster cells over the whole level, and the units that
# decide results get clusters of their own among their registers.
set points [lmap inst $standard {centre $inst}]
set spread [expr {int(ceil([llength $standard] / double($spare_cells_per_cluster)))}]
set sites [lmap site [group_sites $points $spread] {list spread {*}$site}]
foreach {unit pattern count} $spare_units {
    set members {}
    foreach inst $standard {
        if {[string match $pattern [$inst getName]]} {
            lappend members [centre $inst]
        }
    }
    if {[llength $members] < $count} {
        error "spare clusters: [llength $members] cells of $unit match $pattern"
    }
    foreach site [group_sites $members $count] {
        lappend sites [list $unit {*}$site]
    }
}

# GATED CLOCKS OF THE CORE CLOCK
# A spare flip-flop joins the clock of the nearest register behind a clock gate of clk, so the
# gating share and the tree stay whole, and the stitcher puts it on that register's chain.
proc gate_clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm CLK] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set gated {}
foreach inst $standard {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver eq "" || ![string match ICG* [$driver getName]]} continue
    if {![info exists clock_of($net)]} {
        set clock_of($net) [gate_clock_port $net]
    }
    if {$clock_of($net) eq "clk"} {
        lappend gated [list {*}[centre $inst] $net]
    }
}
if {![llength $gated]} {
    error "spare clusters: no register behind a clock gate of clk"
}

proc nearest_clock {x y gated} {
    set best ""
    foreach entry $gated {
        lassign $entry gx gy net
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set found $net
        }
    }
    return $found
}

# ROWS
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [[$row getSite] getWidth] [$row getOrient]]
}

proc row_place {x y width rows} {
    set best ""
    foreach row $rows {
        lassign $row low high bottom site orient
        if {$high - $low < $width} continue
        set left [expr {$low + round(($x - $width / 2 - $low) / double($site)) * $site}]
        set left [expr {max($low, min($left, $high - int(ceil($width / double($site))) * $site))}]
        set distance [expr {abs($bottom - $y) + abs($left + $width / 2 - $x)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set found [list $left $bottom $orient]
        }
    }
    return $found
}

# CLUSTERS
# Inputs are tied to the level that turns off the cell's series stack, NOR gates high and the
# rest low. Outputs stay open. The flip-flop takes D low and its own scan and clock pins.
set masters {}
set width 0
foreach kind $spare_kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
        error "spare clusters: no cell ${kind}_ASAP7_75t_$spare_vt"
    }
    lappend masters $master
    incr width [$master getWidth]
}

set spares {}
set untouched {}
set index 0
foreach site $sites {
    lassign $site unit x y
    set prefix [format "spare_%02d" $index]
    lassign [row_place $x $y $width $rows] left bottom orient
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    lappend untouched $low $high
    set counts {}
    foreach master $masters {
        set kind [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
        set function [string tolower [regsub {x[0-9p]+f?$} $kind ""]]
        dict incr counts $function
        set inst [odb::dbInst_create $block $master ${prefix}_${function}_[dict get $counts $function]]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        lappend spares $inst
        switch -glob $kind {
            TIELO* { [$inst findITerm L] connect $low }
            TIEHI* { [$inst findITerm H] connect $high }
            SDFH* {
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect [nearest_clock $x $y $gated]
            }
            default {
                set tie [expr {[string match NOR* $kind] ? $high : $low}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie
                    }
                }
            }
        }
        if {![string match SDFH* $kind]} {
            lappend untouched $inst
        }
    }
    puts [format "spare cluster %s: %s at (%.2f, %.2f) um" $prefix $unit \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
}
global_connect

# Repair must neither use nor remove the spare gates and their ties. The flip-flops stay free,
# because the tree builder stops at a dont_touch register (ODB-0370).
foreach object $untouched {
    $object setDoNotTouch 1
}
puts "spare cells: [llength $spares] in $index clusters, $spread spread over the level"
