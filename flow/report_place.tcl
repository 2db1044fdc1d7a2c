set reports build/$level/reports
file mkdir $reports

# SUMMARY
report_worst_slack -max -digits 1 > $reports/place_summary.txt
report_tns -digits 1 >> $reports/place_summary.txt
report_worst_slack -min -digits 1 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/place_setup_worst.txt

# WORST PATHS BY UNIT
# Each unit is found by its instances' names, the flattened hierarchy of the RTL.
foreach {unit pattern} $report_units {
    set ends {}
    foreach pin [all_registers -data_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend ends $pin
        }
    }
    if {![llength $ends]} {
        error "no register of $unit matches $pattern"
    }
    report_checks -path_delay max -to $ends -group_path_count 3 -fields {fanout} -digits 1 \
        > $reports/place_unit_$unit.txt
}
