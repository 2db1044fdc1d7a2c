set reports build/$level/reports
file mkdir $reports

# INSERTION DELAY AND SKEW
# A pin's latency is taken midway between its early and late arrival, as the port budgets
# take it. Blocks' clock pins are listed apart with the insertion delay of their own view.
proc arrival {scene pin} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\([^)]+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set report [open $reports/${stage}_clock.txt w]
puts $report [format "%-9s %-6s %-8s %7s %8s %8s %8s %7s" clock corner sinks count "min ps" "mean ps" "max ps" "spread"]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        set times {registers {} macros {}}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set time [arrival $scene_name $pin]
            if {$time eq ""} continue
            set kind [expr {[get_property [get_property $pin instance] is_macro] ? "macros" : "registers"}]
            dict lappend times $kind $time
        }
        dict for {kind values} $times {
            if {![llength $values]} continue
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "%-9s %-6s %-8s %7d %8.1f %8.1f %8.1f %7.1f" $clock_name $scene_name $kind \
                [llength $values] $low $mean $high [expr {$high - $low}]]
        }
    }
}
puts $report ""
close $report

# The timer's own view: extremes with derates, and skew between joined registers with CRPR.
foreach scene [sta::scenes] {
    set scene_name [$scene name]
    report_clock_latency -scenes $scene_name -include_internal_latency -digits 1 >> $reports/${stage}_clock.txt
    report_clock_skew -setup -scenes $scene_name -include_internal_latency -digits 1 >> $reports/${stage}_clock.txt
    report_clock_skew -hold -scenes $scene_name -include_internal_latency -digits 1 >> $reports/${stage}_clock.txt
}
