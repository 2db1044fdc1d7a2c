set reports build/$level/reports
file mkdir $reports
set summary $reports/${stage}_summary.txt

# SLACK BY CORNER
set text [format "%-6s %10s %12s %10s %12s\n" corner "setup ps" "setup TNS" "hold ps" "hold TNS"]
foreach scene [sta::scenes] {
    set name [$scene name]
    append text [format "%-6s %10.1f %12.1f %10.1f %12.1f\n" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
        [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
set file [open $summary w]
puts -nonewline $file $text
close $file
puts -nonewline "$level $stage\n$text"

report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary

# WORST PATHS
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -path_delay max -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$name.txt
    report_checks -scenes $name -path_delay min -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_$name.txt
}
