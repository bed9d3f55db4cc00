# nancy_cmu after the clock tree

source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/clock_tree.tcl
source [file join [file dirname [info script]] repair_limit.tcl]

# Read the SDC again
# With the tree built, the port delays count from the registers' mean clock
# arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# Read the partitions' mean register clock latency at each corner
set ::insertion [dict create]
foreach corner {WC BC} {
    set file [file join $::env(PARTITION_VIEWS) run_reader_$corner.latency]
    set channel [open $file]
    dict set ::insertion $corner [string trim [read $channel]]
    close $channel
    puts [format "clock: partition registers %.1f ps after the clock pin at %s" [dict get $::insertion $corner] $corner]
}

# Hang each partition clock pin on a tap under its trunk node
set row_top [microns [[[lindex [block_instances] 0] getBBox] yMax]]
set tap_y [expr {$row_top + 2.0}]
set taps {}
foreach inst [block_instances] {
    set name [$inst getName]
    set node [$block findInst clock_trunk_$name]
    lassign [$node getLocation] x y
    set tap [add_clock_buffer clock_tap_$name BUFx12f_ASAP7_75t_L [microns $x] $tap_y [[$node findITerm Y] getNet]]
    [$inst findITerm core_clk] connect $tap
    lappend taps $name
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_region_* $name] && ![string match *_delay_* $name]} {
        lappend taps [string range $name 10 end]
    }
}
global_connect
estimate_parasitics -placement

# Insert a chain of delay buffers ahead of a clock pin
proc insert_delay_chain {iterm count prefix} {
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
        set net [add_clock_buffer ${prefix}_$i BUFx2_ASAP7_75t_L [microns $x] [microns $y] $net]
    }
    $iterm connect $net
}

# Find the clock gate that heads a register's branch, up to its tap
proc branch_gate {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {[string match clock_tap_* [$inst getName]] || $input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Delay the early branches of each region tap to its latest
# The tree builder balances the branches below the clock gates against the
# ungated registers only roughly. In r06 they arrived 80 to 170 ps apart, and
# every short path between two of them needed hold buffers. A branch is the
# registers below one clock gate, or the ungated registers, which the tree
# builder puts below one head buffer. Each early branch gets a delay chain at
# its gate's clock pin or at that head buffer's input. The chain length
# balances the slow and the fast corner equally.
set step [dict create WC 20.0 BC 9.0]
set branches [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set tap [clock_tap $net]
    if {![string match clock_tap_region_* $tap]} continue
    set gate [branch_gate $net]
    set head [expr {$gate eq "" ? "${tap}_out_regs" : $gate}]
    dict lappend branches $tap $head [get_pins [$inst getName]/CLK]
}
dict for {tap heads} $branches {
    set means [dict create]
    dict for {head pins} $heads {
        foreach corner {WC BC} {
            dict set means $head $corner [corner_arrival $pins $corner]
        }
    }
    foreach corner {WC BC} {
        set latest($corner) [tcl::mathfunc::max {*}[lmap head [dict keys $heads] {dict get $means $head $corner}]]
    }
    set delayed 0
    dict for {head pins} $heads {
        set counts {}
        foreach corner {WC BC} {
            lappend counts [expr {($latest($corner) - [dict get $means $head $corner]) / [dict get $step $corner]}]
        }
        set count [expr {int(round(([lindex $counts 0] + [lindex $counts 1]) / 2.0))}]
        if {$count <= 0} continue
        if {[string match *_out_regs $head]} {
            set net [$block findNet $head]
            if {$net eq "NULL"} {
                puts "clock: $tap has no head buffer for its ungated registers, left as built"
                continue
            }
            set iterm [[[$net getFirstOutput] getInst] findITerm A]
        } else {
            set iterm [[$block findInst $head] findITerm CLK]
        }
        insert_delay_chain $iterm $count clock_branch_[regsub -all {[^A-Za-z0-9_]+} $head _]_delay
        incr delayed
    }
    puts [format "clock: %s has %d branches, %d delayed to %.1f ps (WC), %.1f ps (BC)" \
        $tap [dict size $heads] $delayed $latest(WC) $latest(BC)]
}
global_connect
estimate_parasitics -placement

# Measure each tap's registers at each corner
# A region's registers are measured directly. A partition's registers are its
# clock pin plus its own latency from the view of that corner.
source $::env(FLOW_LIB)/scan_stitch.tcl
set ::region_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set tap [clock_tap [[$inst findITerm CLK] getNet]]
    if {$tap eq ""} continue
    dict lappend ::region_pins [string range $tap 10 end] [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
}
proc tap_arrival {tap corner} {
    if {[string match u_run* $tap]} {
        return [expr {[corner_arrival [list [get_pins $tap/core_clk]] $corner] + [dict get $::insertion $corner]}]
    }
    return [corner_arrival [dict get $::region_pins $tap] $corner]
}
set taps [lmap tap $taps {expr {[string match u_run* $tap] || [dict exists $::region_pins $tap] ? $tap : [continue]}}]
set arrivals [dict create]
foreach tap $taps {
    foreach corner {WC BC} {
        dict set arrivals $tap $corner [tap_arrival $tap $corner]
    }
    puts [format "clock: %s registers at %.1f ps (WC), %.1f ps (BC)" $tap \
        [dict get $arrivals $tap WC] [dict get $arrivals $tap BC]]
}

# Delay every tap to the latest
# A chain of delay buffers goes ahead of each tap buffer. Its length balances
# the slow corner and the fast corner equally, since the trunk, the chains and
# the partitions' trees scale differently between them.
foreach corner {WC BC} {
    set latest($corner) [tcl::mathfunc::max {*}[lmap tap $taps {dict get $arrivals $tap $corner}]]
}
foreach tap $taps {
    set counts {}
    foreach corner {WC BC} {
        lappend counts [expr {($latest($corner) - [dict get $arrivals $tap $corner]) / [dict get $step $corner]}]
    }
    set count [expr {int(round(([lindex $counts 0] + [lindex $counts 1]) / 2.0))}]
    if {$count <= 0} continue
    insert_delay_chain [[$block findInst clock_tap_$tap] findITerm A] $count clock_tap_${tap}_delay
    puts "clock: $tap delayed by $count buffers"
}
global_connect
estimate_parasitics -placement
foreach tap $taps {
    puts [format "clock: %s registers now at %.1f ps (WC), %.1f ps (BC)" $tap \
        [tap_arrival $tap WC] [tap_arrival $tap BC]]
}

# Read the SDC again, since the port delays follow the new mean arrival
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper -setup
repair_timing_helper -hold
source [file join [file dirname [info script]] corridors.tcl]
puts "clock: [move_off_partitions] cells moved off the partitions into the corridors"
detailed_placement
check_placement -verbose
