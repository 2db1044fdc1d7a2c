source flow/setup.tcl
source flow/${level}_outline.tcl

read_verilog build/$level/synth.v
link_design $level
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set core_right [expr {$tile_width - $core_margin}]
set core_top [expr {$tile_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $tile_width $tile_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# SRAM
# It sits in the south-east corner with its pins facing west into the logic, beside the
# write port at the east end of the south edge.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 1} {
    error "expected one $sram_master, found [llength $srams]"
}
set sram [lindex $srams 0]
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set sram_x [expr {$core_right - $sram_width}]
set sram_y $core_margin
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0
$sram setPlacementStatus FIRM

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# HOLD ROOM
# The SRAM's inputs need hold buffers right at its pins, so the strip west of it is kept
# half empty at placement.
set room_right [expr {$sram_x - $sram_halo}]
set room_left [expr {$room_right - $hold_room_width}]
set room_top [expr {$sram_y + $sram_height + $sram_halo}]
set room [odb::dbBlockage_create $block \
    [expr {round($room_left * $dbu)}] [expr {round($sram_y * $dbu)}] \
    [expr {round($room_right * $dbu)}] [expr {round($room_top * $dbu)}]]
$room setMaxDensity $hold_room_density

# PINS
# Every port is on the south edge, in the recorded order, spread evenly west of the SRAM.
set pin_names {}
set pins_file [open flow/$level.pins]
foreach line [split [read $pins_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend pin_names [lindex $line 0]
}
close $pins_file
set span_left $pin_edge_margin
set span_right [expr {$sram_x - $pin_edge_margin}]
set pitch [expr {($span_right - $span_left) / ([llength $pin_names] - 1)}]
set x $span_left
foreach name $pin_names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# POWER
source flow/pdn_tile.tcl

write_db build/$level/floorplan.odb
write_def build/$level/floorplan.def
