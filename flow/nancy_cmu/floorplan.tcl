# nancy_cmu floorplan

source $::env(FLOW_LIB)/flow.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set station_strip 12.0
set channel 12.0
set top_logic 100.0
set south_corridor 17.0
set north_corridor 16.0

# Place the partition row
# u_run0 to u_run2 lie west of the top logic and u_run3 to u_run5 east of it,
# the eastern three mirrored so that every inner edge faces the top logic.
set partitions [block_instances]
if {[llength $partitions] != 6} {
    error "floorplan: expected 6 partitions, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

set row_y [expr {$core_y0 + $south_corridor}]
set x [expr {$core_x0 + $station_strip}]
foreach inst $partitions index {0 1 2 3 4 5} {
    set orientation [expr {$index < 3 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation
    set x [expr {$x + $width + ($index == 2 ? $top_logic : $channel)}]
}
set row_x1 [expr {$x - $channel}]

# Check that the row leaves both station strips and the north corridor
set east_strip [expr {$core_x1 - $row_x1}]
set north_space [expr {$core_y1 - $row_y - $height}]
puts [format "Partition row: %.2f to %.2f um, east strip %.2f um, north corridor %.2f um" \
    [expr {$core_x0 + $station_strip}] $row_x1 $east_strip $north_space]
if {$east_strip < $station_strip - 0.5 || $north_space < $north_corridor - 0.5} {
    error "floorplan: the die is too small for the partition row"
}

# Keep cells out of the channels between neighbouring partitions
# They carry only the straight hop wires. The blockages are soft, because
# tapcell still puts endcaps on the rows in the channels, and a hard blockage
# would make those illegal.
set boxes [lmap inst $partitions {$inst getBBox}]
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[$right xMin] - [$left xMax] < [dbu [expr {$channel + 1.0}]]} {
        set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
        $blockage setSoft
    }
}

# Keep the top logic out of the corridors over and under the partitions
# The global placer spreads the top logic along both corridors, toward the
# east station and over the fill bus, and its nets then cross the partitions,
# where only M7 runs and only vertically. With the south corridor open east of
# the strip, the block builder spread 500 um along it beside the output bus,
# and global routing overflowed there. The corridors are left to the buses,
# their stations and the ring. The blockages are soft, so place.tcl can put
# the output station under u_run4, and repeaters and repair buffers can still
# stand there.
set row_y0 [dbu $row_y]
set row_y1 [dbu [expr {$row_y + $height}]]
foreach inst $partitions {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] $row_y1 [$box xMax] [$core yMax]]
    $blockage setSoft
    set blockage [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] $row_y0]
    $blockage setSoft
}

# Find free pin tracks
# pdn.tcl draws the strap pairs from the same offsets, and the check after
# placement fails on any pin that still shares a track with a strap.
proc free_tracks {layer lo hi origin offset} {
    return [clear_of_straps [track_positions $layer $lo $hi] $origin $offset $::env(STRAP_PITCH) 0.2 1.0]
}

# Spread the pins of one edge over its height, alternating M4 and M6
proc place_side_pins {names edge lo hi origin} {
    set m4 [track_positions M4 $lo $hi]
    set m6 [free_tracks M6 $lo $hi $origin $::env(M6_STRAP_OFFSET)]
    set half [expr {([llength $names] + 1) / 2}]
    set m4 [spread $m4 $half]
    set m6 [spread $m6 $half]
    set index 0
    foreach name $names {
        if {$index % 2} {
            place_edge_pin $name $edge M6 [lindex $m6 [expr {$index / 2}]]
        } else {
            place_edge_pin $name $edge M4 [lindex $m4 [expr {$index / 2}]]
        }
        incr index
    }
}

# Place the ring low on the west edge and the fill stream above it
set west [concat ring_clk ring_rst_n ring_in_frame [port_names ring_in_data*] \
    [port_names fill_credit*] fill_tready fill_tvalid fill_tlast \
    [port_names fill_tid*] [port_names fill_tdata*]]
place_side_pins $west west [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}] $core_y0

# Place the output stream low on the east edge and the ring above it
# The output bus reaches the east station along the south corridor, and the
# east strip is only 12 um wide, so the port registers stand in its lowest
# 60 um.
set east [concat out_tready out_tvalid [port_names out_tuser*] out_tlast \
    [port_names out_tkeep*] [port_names out_tdata*]]
place_side_pins $east east [expr {$core_y0 + 1.0}] [expr {$core_y0 + 61.0}] $core_y0
set east [concat ring_out_frame [port_names ring_out_data*]]
place_side_pins $east east [expr {$core_y0 + 80.0}] [expr {$core_y1 - 1.0}] $core_y0

# Place clock and reset on the north edge over the top logic
set centre [expr {[microns [[[lindex $partitions 2] getBBox] xMax]] + $top_logic / 2}]
set slots [free_tracks M5 [expr {$centre - 2.0}] [expr {$centre + 2.0}] $core_x0 $::env(M5_STRAP_OFFSET)]
place_edge_pins {core_clk core_rst_n} north M5 [lrange [spread $slots 4] 1 2]

# Place scan on the south edge under the top logic
set scan [concat [port_names scan_in*] scan_en [port_names scan_out*]]
set slots [free_tracks M5 [expr {$centre - 15.0}] [expr {$centre + 15.0}] $core_x0 $::env(M5_STRAP_OFFSET)]
place_edge_pins $scan south M5 [spread $slots [llength $scan]]
