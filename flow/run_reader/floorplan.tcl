# run_reader floorplan

source $::env(FLOW_LIB)/flow.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Place the SRAM group in the outer south corner
# The outer column is mirrored, so both columns turn their pin edges to the
# channel between them.
set srams [block_instances]
if {[llength $srams] != 4} {
    error "floorplan: expected 4 SRAMs, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]
set channel 24.0

# Stack the two SRAMs of a column 0.48 um apart
# Abutted, the lowest M4 pin of the upper SRAM stood 48 nm above the lower
# SRAM's M4 obstruction, which counts as wide metal and needs 72 nm, so the
# router left a spacing marker at that pin in every run.
set stack_gap 0.48

set columns [list \
    [list $core_x0 MY] \
    [list [expr {$core_x0 + $sram_width + $channel}] R0]]
foreach inst $srams index {0 1 2 3} {
    lassign [lindex $columns [expr {$index / 2}]] x orientation
    set y [expr {$core_y0 + ($index % 2) * ($sram_height + $stack_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set group_x1 [expr {$core_x0 + 2 * $sram_width + $channel}]
set group_y1 [expr {$core_y0 + 2 * $sram_height + $stack_gap}]
puts [format "SRAM group: %.2f x %.2f um" [expr {$group_x1 - $core_x0}] [expr {$group_y1 - $core_y0}]]

# Keep cells out of the halo around each SRAM
# The blockage matches the row cut that tapcell makes later, so that the
# placer sees the keep-out from the start.
foreach inst $srams {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
        [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}

# Find free pin tracks
# pdn.tcl draws the strap pairs from the same offsets, and the check after
# placement fails on any pin that still shares a track with a strap.
proc free_tracks {layer lo hi origin offset} {
    return [clear_of_straps [track_positions $layer $lo $hi] $origin $offset $::env(STRAP_PITCH) 0.2 1.0]
}

# Place clock and reset at the centre of the north edge
set centre [expr {($core_x0 + $core_x1) / 2}]
set middle [free_tracks M5 [expr {$centre - 2.0}] [expr {$centre + 2.0}] $core_x0 $::env(M5_STRAP_OFFSET)]
set middle [spread $middle 4]
place_edge_pin core_clk north M5 [lindex $middle 1]
place_edge_pin rst_n north M5 [lindex $middle 2]

# Place fill and control on either side of them
set west_half [concat \
    [lrange [port_names fill_data*] 0 127] \
    fill_last fill_valid fill_credit job_start run_enable]
set east_half [concat \
    [port_names stat_*] \
    [lrange [port_names fill_data*] 128 255]]
set slots [free_tracks M5 [expr {$core_x0 + 1.0}] [expr {[lindex $middle 0] - 0.2}] $core_x0 $::env(M5_STRAP_OFFSET)]
place_edge_pins $west_half north M5 [spread $slots [llength $west_half]]
set slots [free_tracks M5 [expr {[lindex $middle 3] + 0.2}] [expr {$core_x1 - 1.0}] $core_x0 $::env(M5_STRAP_OFFSET)]
place_edge_pins $east_half north M5 [spread $slots [llength $east_half]]
puts "North edge: [expr {[llength $west_half] + [llength $east_half] + 2}] pins"

# Place scan on the south edge, under the inner strip
set scan [concat [port_names scan_in*] scan_en [port_names scan_out*]]
set slots [free_tracks M5 [expr {$group_x1 + $halo_x + 1.0}] [expr {$core_x1 - 1.0}] $core_x0 $::env(M5_STRAP_OFFSET)]
place_edge_pins $scan south M5 [spread $slots [llength $scan]]

# Pair the stream pins on the west and east edges
# Each outer pin faces the inner pin of the same bit at the same height and on
# the same layer, so a hop crosses its channel straight. All pairs sit above
# the SRAM group, alternating between M4 and M6: beside the group the outer
# registers could not stand at their pins and spread from x 1.5 to 123 um,
# which no clock tree brought within the port skew limit (r08).
set outer [concat [port_names outer_entry*] outer_valid outer_end outer_ready]
set inner [concat [port_names inner_entry*] inner_valid inner_end inner_ready]
set zone_top [expr {$group_y1 + $halo_y}]
set low [expr {$zone_top + 1.0}]
set high [expr {$core_y1 - 1.0}]
set tracks(M6) [free_tracks M6 $low $high $core_y0 $::env(M6_STRAP_OFFSET)]
set tracks(M4) [track_positions M4 $low $high]
set next(M6) 0
set next(M4) 0
set step [expr {($high - $low) / [llength $outer]}]
for {set bit 0} {$bit < [llength $outer]} {incr bit} {
    set target [expr {$low + ($bit + 0.5) * $step}]
    set layer [expr {$bit % 2 ? "M6" : "M4"}]

    # Take the free track nearest the target, above the last one taken
    set index $next($layer)
    while {$index + 1 < [llength $tracks($layer)]
           && abs([lindex $tracks($layer) [expr {$index + 1}]] - $target) <= abs([lindex $tracks($layer) $index] - $target)} {
        incr index
    }
    if {$index >= [llength $tracks($layer)]} {
        error "floorplan: no $layer track left for [lindex $outer $bit]"
    }
    set y [lindex $tracks($layer) $index]
    set next($layer) [expr {$index + 1}]

    place_edge_pin [lindex $outer $bit] west $layer $y
    place_edge_pin [lindex $inner $bit] east $layer $y
}
puts "West and east edges: [llength $outer] pin pairs"

