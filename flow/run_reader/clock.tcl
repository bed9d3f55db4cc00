# run_reader after the clock tree

source $::env(FLOW_LIB)/flow.tcl

# Read the SDC again
# With the tree built, the port delays count from the registers' mean clock
# arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the registers that drive the SRAM inputs
set sram_inputs {}
foreach name $::sram_clock_pins {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_full_name $pin] ne "$name/clk"} {
            lappend sram_inputs $pin
        }
    }
}
set drivers [get_fanin -to $sram_inputs -startpoints_only -only_cells]
set driver_clocks {}
foreach cell $drivers {
    if {[string match SDFH* [get_property $cell ref_name]]} {
        lappend driver_clocks [get_pins [get_full_name $cell]/CLK]
    }
}
set target [expr {[mean_arrival $driver_clocks] - 40.0}]
puts [format "clock: %d registers drive the SRAMs, SRAM clock target %.1f ps" [llength $driver_clocks] $target]

# Buffer the SRAM clocks
# Each buffer's output net takes its name with _out, since Verilog allows no
# net and instance of one name.
# Each SRAM clock pin loads about 30 fF, so each gets a buffer at its pin,
# and one buffer at their centre drives the four. The feed buffer ahead of
# them is moved halfway to the source net's driver at each trial, so that no
# wire is long enough to spoil the clock slew.
set block [ord::get_db_block]
set db [ord::get_db]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set x 0
set y 0
set index 0
foreach name $::sram_clock_pins {
    set iterm [[$block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr x $pin_x
    incr y $pin_y
    set leaf [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] sram_clock_leaf_$index]
    $leaf setLocation $pin_x $pin_y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block sram_clock_leaf_${index}_out]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    [$leaf findITerm A] connect $sram_net
    incr index
}
set count [llength $::sram_clock_pins]
set sram_x [expr {$x / $count}]
set sram_y [expr {$y / $count}]
set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] sram_clock_buffer]
$buffer setLocation $sram_x $sram_y
$buffer setPlacementStatus PLACED
[$buffer findITerm Y] connect $sram_net
set feed [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] sram_clock_feed]
$feed setPlacementStatus PLACED
set feed_net [odb::dbNet_create $block sram_clock_feed_out]
$feed_net setSigType CLOCK
[$feed findITerm Y] connect $feed_net
[$buffer findITerm A] connect $feed_net
global_connect

# Try the tree's nets nearest the target as the buffer's source
# Only nets ahead of every clock gate qualify, since the SRAMs run on the free
# clock. Each trial hangs the buffer on one net and measures the SRAM clocks'
# mean arrival with placement parasitics, and the closest is kept.
set sram_clock_pins [lmap name $::sram_clock_pins {get_pins $name/clk}]
set candidates {}
foreach net [$block getNets] {
    if {![string match clknet_*core_clk [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[catch {mean_arrival [list $pin]} arrival]} continue
    lappend candidates [list [$net getName] $arrival]
}
set candidates [lsort -real -index 1 $candidates]
set ranked [lsort -real -index 2 [lmap candidate $candidates {
    list {*}$candidate [expr {abs([lindex $candidate 1] + 110.0 - $target)}]
}]]

foreach candidate $candidates {
    puts [format "clock: %s leaves its driver at %.1f ps" {*}$candidate]
}
set input [$feed findITerm A]
set best ""
foreach candidate [lrange $ranked 0 7] {
    set net [$block findNet [lindex $candidate 0]]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    $feed setLocation [expr {($driver_x + $sram_x) / 2}] [expr {($driver_y + $sram_y) / 2}]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set arrival [mean_arrival $sram_clock_pins]
    set error [expr {abs($arrival - $target)}]
    puts [format "clock: SRAM clocks from %s arrive at %.1f ps" [$net getName] $arrival]
    if {$best eq "" || $error < [lindex $best 1]} {
        set best [list [$net getName] $error $arrival]
    }
}
if {$best eq ""} {
    error "clock: no clock net to drive the SRAM clocks"
}
set net [$block findNet [lindex $best 0]]
lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
$feed setLocation [expr {($driver_x + $sram_x) / 2}] [expr {($driver_y + $sram_y) / 2}]
$input disconnect
$input connect $net
estimate_parasitics -placement
puts [format "clock: SRAM clocks hang on %s, %.1f ps against a target of %.1f ps" \
    [lindex $best 0] [mean_arrival $sram_clock_pins] $target]
report_checks -unconstrained -through [lindex $sram_clock_pins 0] -format full_clock_expanded -fields {slew cap fanout} -digits 1 -path_delay max -group_path_count 1

# Repair setup and hold, then legalize
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
