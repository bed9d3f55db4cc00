# nancy_cmu after the clock tree

source $::env(FLOW_LIB)/flow.tcl

# Read the SDC again
# With the tree built, the port delays count from the registers' mean clock
# arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# Read the partitions' clock insertion delay from their slow view
set insertion ""
foreach file $::env(WC_LIB_FILES) {
    if {[string match *run_reader_WC.lib $file]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion
    }
}
if {$insertion eq ""} {
    error "clock: no max_clock_tree_path in the partition's slow view"
}
puts [format "clock: partition insertion delay %.1f ps" $insertion]

# Place a buffer on a net, in microns
# Its output net takes the buffer's name with _out, since Verilog allows no
# net and instance of one name.
proc add_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Put a chain of delay buffers between a net and one load
proc add_delay {name count x y net load} {
    $load disconnect
    for {set i 0} {$i < $count} {incr i} {
        set net [add_buffer ${name}_$i BUFx2_ASAP7_75t_L $x $y $net]
    }
    $load connect $net
}

# Build the trunk along the north corridor
# It starts under the core_clk pin and runs west and east in steps of half a
# partition pitch. Over each partition's clock pin (the centre of its north
# edge) a tap buffer drives that pin alone.
set root_net [[$block findBTerm core_clk] getNet]
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set row_top [microns [[[lindex [block_instances] 0] getBBox] yMax]]
set trunk_y [expr {$row_top + 8.0}]
set tap_y [expr {$row_top + 2.0}]
set trunk_root [add_buffer clock_trunk_root BUFx24_ASAP7_75t_L $root_x $trunk_y $root_net]

set taps {}
foreach side {west east} names {{u_run2 u_run1 u_run0} {u_run3 u_run4 u_run5}} {
    set net $trunk_root
    set x $root_x
    foreach name $names {
        set pin_box [[[$block findInst $name] findITerm core_clk] getBBox]
        set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set net [add_buffer clock_trunk_${name}_repeater BUFx24_ASAP7_75t_L [expr {($x + $pin_x) / 2}] $trunk_y $net]
        set net [add_buffer clock_trunk_$name BUFx24_ASAP7_75t_L $pin_x $trunk_y $net]
        set tap [add_buffer clock_tap_$name BUFx12f_ASAP7_75t_L $pin_x $tap_y $net]
        [[$block findInst $name] findITerm core_clk] connect $tap
        lappend taps [list $name $pin_x]
        set x $pin_x
    }
}
global_connect
estimate_parasitics -placement

# Measure the top's own registers and the partition pins
# The partitions' registers must see the clock when the top's registers do,
# so each partition pin is due the insertion delay ahead of the top's mean.
source $::env(FLOW_LIB)/scan_stitch.tcl
set top_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
    lappend top_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
}
proc partition_arrival {name} {
    return [mean_arrival [list [get_pins $name/core_clk]]]
}
set top_mean [mean_arrival $top_clock_pins]
set late 0.0
foreach tap $taps {
    set name [lindex $tap 0]
    set arrival [partition_arrival $name]
    set late [expr {max($late, $arrival + $insertion - $top_mean)}]
    puts [format "clock: %s pin at %.1f ps, its registers at about %.1f ps, the top's at %.1f ps" \
        $name $arrival [expr {$arrival + $insertion}] $top_mean]
}

# Delay the top's own tree when a partition would be late
# Every load of core_clk but the trunk is a root of the tree builder's tree,
# and each gets the same chain of delay buffers.
set step 20.0
if {$late > 0} {
    set count [expr {int(ceil($late / $step))}]
    set index 0
    foreach iterm [$root_net getITerms] {
        if {[[$iterm getInst] getName] eq "clock_trunk_root"} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        add_delay clock_top_delay_$index $count [microns $load_x] [microns $load_y] $root_net $iterm
        incr index
    }
    estimate_parasitics -placement
    set top_mean [mean_arrival $top_clock_pins]
    puts [format "clock: the top's tree delayed by %d buffers, its registers now at %.1f ps" $count $top_mean]
}

# Delay each tap to its due time
foreach tap $taps {
    lassign $tap name pin_x
    set due [expr {$top_mean - $insertion}]
    set early [expr {$due - [partition_arrival $name]}]
    set count [expr {int(round($early / $step))}]
    if {$count > 0} {
        add_delay clock_tap_${name}_delay $count $pin_x $tap_y [[[$block findInst clock_tap_$name] findITerm A] getNet] \
            [[$block findInst clock_tap_$name] findITerm A]
    }
}
estimate_parasitics -placement
foreach tap $taps {
    set name [lindex $tap 0]
    puts [format "clock: %s registers at about %.1f ps against the top's %.1f ps" \
        $name [expr {[partition_arrival $name] + $insertion}] [mean_arrival $top_clock_pins]]
}

# Repair setup and hold, then legalize
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
