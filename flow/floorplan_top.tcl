source flow/setup.tcl
source flow/dtf_tile_outline.tcl
source flow/${level}_outline.tcl

read_verilog build/$level/synth.v
link_design $level
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# OUTLINE
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# TILES
# Tile k sits in column k/2, the even tiles in the south row and the odd ones above them, so
# that each column's feeders lie under their two tiles and the results run east in jet order.
# Tiles are never mirrored, so every north tile's pins face the middle channel.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "tile [$inst getName] has no index in its name"
    }
    dict set tiles $index $inst
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    error "expected tiles 0 to 7, found [dict keys $tiles]"
}
dict for {index inst} $tiles {
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    set x [expr {$edge_margin + $column * ($tile_width + $channel_x)}]
    set y [expr {$strip_height + $row * ($tile_height + $channel_y)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

# CHANNELS
# The top's logic belongs in the strip. Soft blockages keep the placer out of the channels,
# which are left to repeaters and pipeline registers that repair puts there.
set south [expr {$strip_height}]
set middle [expr {$strip_height + $tile_height}]
set north [expr {$die_height - $edge_margin}]
set blockage [odb::dbBlockage_create $block [dbu $core_margin] [dbu $middle] \
    [dbu $core_right] [dbu [expr {$middle + $channel_y}]]]
$blockage setSoft
for {set column 0} {$column <= $tile_columns} {incr column} {
    set right [expr {$edge_margin + $column * ($tile_width + $channel_x)}]
    set left [expr {$column == 0 ? $core_margin : $right - $channel_x}]
    if {$column == $tile_columns} {
        set left [expr {$right - $channel_x}]
        set right $core_right
    }
    set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $south] [dbu $right] [dbu $core_top]]
    $blockage setSoft
}
set blockage [odb::dbBlockage_create $block [dbu $core_margin] [dbu $north] [dbu $core_right] [dbu $core_top]]
$blockage setSoft

# PINS
# Every port is on the south edge in the recorded order, inputs west of outputs, spread
# evenly over the edge.
set pin_names {}
set pins_file [open flow/$level.pins]
foreach line [split [read $pins_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend pin_names [lindex $line 0]
}
close $pins_file
set span_left $pin_edge_margin
set span_right [expr {$die_width - $pin_edge_margin}]
set pitch [expr {($span_right - $span_left) / ([llength $pin_names] - 1)}]
set x $span_left
foreach name $pin_names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# POWER
source flow/pdn_top.tcl

write_db build/$level/floorplan.odb
write_def build/$level/floorplan.def
