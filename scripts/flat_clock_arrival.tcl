# Mean clock arrival of the flat macro's registers at one corner: each tile's, the top's own,
# and the whole macro's, which the port budgets count from in flat timing. A register's
# arrival is taken midway between early and late, with macros and clock gates left out, as
# in flow/register_arrival.tcl. The timer prints the figures as lines that begin with CLOCK.
#   FLAT_CORNER=SS PLATFORM_DIR=... sta -no_splash -exit scripts/flat_clock_arrival.tcl
set corner $::env(FLAT_CORNER)
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set top rainy_dtf
set tile dtf_tile
source flow/${top}_settings.tcl

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $library_vts {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $build/$tile/final.v
read_verilog $build/$top/final.v
link_design $top
set ::clock_tree_built 1
read_sdc constraints/$top.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/$top/final.spef
set tiles [get_cells -filter "ref_name == $tile"]
foreach instance $tiles {
    read_spef -path [get_full_name $instance] $build/$tile/final.spef
}

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set tile_names [lmap instance $tiles {get_full_name $instance}]
set sums {}
set counts {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set group top
    if {[regexp {^([^/]+)/.+/} [get_full_name $pin] -> block] && $block in $tile_names} {
        set group $block
    }
    dict incr counts $group
    if {![dict exists $sums $group]} { dict set sums $group 0.0 }
    dict set sums $group [expr {[dict get $sums $group] + [arrival $pin]}]
}
if {![dict exists $counts top] || [dict size $counts] != [llength $tiles] + 1} {
    error "registers found in [dict size $counts] groups, not in the top and [llength $tiles] tiles"
}

# A tile's clock pin is hierarchical here, so its arrival and slew are read at the first cell
# that the pin's net reaches inside the tile.
foreach instance $tiles {
    set name [get_full_name $instance]
    set entry ""
    foreach pin [get_pins -of_objects [get_nets $name/clk] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} { set entry $pin; break }
    }
    if {$entry eq ""} { error "no cell on the clock net of $name" }
    set slew [expr {([get_property $entry slew_max_rise] + [get_property $entry slew_min_rise]) / 2.0}]
    set mean [expr {[dict get $sums $name] / [dict get $counts $name]}]
    puts [format "CLOCK %s %s registers %d mean %.2f entry %s at %.2f slew %.2f" $corner $name \
        [dict get $counts $name] $mean [get_full_name $entry] [arrival $entry] $slew]
}
set total 0.0
set count 0
dict for {group sum} $sums {
    set total [expr {$total + $sum}]
    incr count [dict get $counts $group]
}
puts [format "CLOCK %s top registers %d mean %.2f" $corner [dict get $counts top] [expr {[dict get $sums top] / [dict get $counts top]}]]
puts [format "CLOCK %s macro registers %d mean %.2f" $corner $count [expr {$total / $count}]]
