# Scan chain stitching

# A chain is a list of elements, each a scan flop or one chain of a hardened
# partition (written "partition INSTANCE scan_in[j] scan_out[j]"). The level's scan.tcl
# orders the elements by location and calls stitch_chain once per chain.

source $::env(FLOW_LIB)/flow.tcl
set ::second_stages [dict create]

# Find the port or driver that a net's clock comes from
# Clock gates pass on their CLK input, and buffers and inverters their only
# input, so every register traces back to a clock port.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            error "clock_root: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "clock_root: [$inst getName] ([$master getName]) on a clock net is neither a buffer nor a clock gate"
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# List the scan flops of each clock, as {instance x y} in microns
proc scan_flops_by_clock {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        lassign [$inst getLocation] x y
        dict lappend found $clock [list $inst [microns $x] [microns $y]]
    }
    return $found
}

# Split items into count groups of nearly equal size, in the order given
proc split_even {items count} {
    set total [llength $items]
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {($i * $total) / $count}]
        set last [expr {(($i + 1) * $total) / $count - 1}]
        lappend groups [lrange $items $first $last]
    }
    return $groups
}

# Order {instance x y} items in a boustrophedon
# The items are cut into bins of width pitch along the primary axis (x or y),
# walked in the primary direction, and each bin is walked along the other axis
# in alternate directions, so consecutive flops stay close.
proc snake {items axis direction pitch} {
    set primary [expr {$axis eq "x" ? 1 : 2}]
    set secondary [expr {$axis eq "x" ? 2 : 1}]
    set bins [dict create]
    foreach item $items {
        set bin [expr {int(floor([lindex $item $primary] / $pitch))}]
        dict lappend bins $bin $item
    }
    set keys [lsort -integer [dict keys $bins]]
    if {$direction eq "decreasing"} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set upward 1
    foreach key $keys {
        set column [lsort -real -index $secondary [dict get $bins $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend ordered {*}$column
        set upward [expr {!$upward}]
    }
    return $ordered
}

# Keep each bit synchronizer's two stages next to each other
# The first stage then feeds only its second stage, in the chain as in
# function, so the crossing stays a clean two-flop synchronizer. The second
# stages leave the list before it is ordered and return behind their first
# stages afterwards.
proc set_aside_second_stages {items} {
    global second_stages
    set kept {}
    foreach item $items {
        set name [[lindex $item 0] getName]
        if {[string match *_sync.data_out* $name]} {
            dict set second_stages $name $item
        } else {
            lappend kept $item
        }
    }
    return $kept
}

proc restore_second_stages {items} {
    global second_stages
    set ordered {}
    foreach item $items {
        lappend ordered $item
        set name [[lindex $item 0] getName]
        if {[string match *_sync.first_stage* $name]} {
            set partner [string map {first_stage data_out} $name]
            if {![dict exists $second_stages $partner]} {
                error "restore_second_stages: no second stage $partner"
            }
            lappend ordered [dict get $second_stages $partner]
            dict unset second_stages $partner
        }
    }
    return $ordered
}

# Give an unconnected terminal a net of its own
proc net_of_iterm {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
        set net [odb::dbNet_create [ord::get_db_block] [string map {/ _ . _ [ _ ] _} $name]]
        $iterm connect $net
    }
    return $net
}

proc net_of_bterm {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# Connect an input terminal to a net, leaving any tie net it had
proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Stitch one chain from a scan_in port through its elements to a scan_out port
proc stitch_chain {scan_in scan_out elements} {
    set block [ord::get_db_block]
    set net [net_of_bterm [$block findBTerm $scan_in]]
    set flops 0
    foreach element $elements {
        if {[lindex $element 0] eq "partition"} {
            lassign $element - inst pin_in pin_out
            reconnect [$inst findITerm $pin_in] $net
            set net [net_of_iterm [$inst findITerm $pin_out]]
        } else {
            set inst [lindex $element 0]
            reconnect [$inst findITerm SI] $net
            set net [net_of_iterm [$inst findITerm QN]]
            incr flops
        }
    }

    # Drive the scan_out port through a buffer from the last element
    # The flow buffers the ports while scan_out is still tied low, so that
    # buffer takes the chain in place of its tie cell. A port without one gets
    # a buffer of its own at the pin.
    set port [$block findBTerm $scan_out]
    set port_net [$port getNet]
    set driver "NULL"
    if {$port_net ne "NULL"} {
        set driver [$port_net getFirstOutput]
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        reconnect [[$driver getInst] findITerm A] $net
    } else {
        if {$port_net ne "NULL"} {
            $port disconnect
        }
        set name "[string map {[ _ ] {}} $scan_out]_buffer"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        lassign [pin_site $port [$buffer getMaster]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $output
        $port connect $output
    }
    puts "scan_stitch: $scan_in -> $scan_out, [llength $elements] elements, $flops flops of this level"
}

# Find a location inside the core next to a port, for a cell of the given master
proc pin_site {bterm master} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    return [list $x $y]
}

# Remove tie cells that drive nothing once the scan ports are moved
proc remove_idle_ties {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set idle 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set idle 0
            }
        }
        if {$idle} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    $iterm disconnect
                    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "scan_stitch: removed $removed idle tie cells"
}

# Stop on any scan flop that no chain reached
proc check_all_stitched {} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            puts "scan_stitch: [$inst getName] is in no chain"
            incr loose
        }
    }
    if {$loose > 0} {
        error "scan_stitch: $loose scan flops are in no chain"
    }
}

# Buffer each scan input at its pin
# The flow buffers the ports while the scan inputs still drive nothing, so a
# chain would otherwise start at a bare port (scan_in[8] of the top in r09,
# scan_in[3] of the partition in r10).
proc buffer_scan_inputs {} {
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        if {![string match {scan_in*} [$port getName]]} continue
        set net [$port getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set name "[string map {[ _ ] {}} [$port getName]]_buffer"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        lassign [pin_site $port [$buffer getMaster]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_out]
        foreach iterm $loads {
            reconnect $iterm $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        puts "scan: [$port getName] buffered at its pin"
    }
}

# Split located items ({object x y}) in halves across their longer side until
# each group holds at most limit items
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

# Centre of an instance terminal in DBU
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distribute scan_en through a buffer tree placed by region
# The route stage's repair buffers this net on global-route parasitics and
# left 161 enable pins on one buffer at the top in r10, which missed the slew
# limit once extracted. Here every group of at most fanout nearby loads gets a
# buffer at its centre, and the buffers are grouped the same way level by
# level until the port drives at most fanout of them.
proc distribute_scan_enable {fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set core [$block getCoreArea]
    set root [[$block findBTerm scan_en] getNet]

    # Start below the port buffer, if the flow placed one
    set loads [$root getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }

    # Take the loads from behind the buffers that earlier repair put in
    set sinks {}
    set removed 0
    while {[llength $loads] > 0} {
        set iterm [lindex $loads 0]
        set loads [lrange $loads 1 end]
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
            continue
        }
        set net [[$inst findITerm Y] getNet]
        lappend loads {*}[lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        foreach load [$net getITerms] {
            $load disconnect
        }
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
    }
    set items [lmap iterm $sinks {list $iterm {*}[iterm_centre $iterm]}]
    puts "scan: scan_en drives [llength $items] loads, $removed earlier buffers removed"

    # Build the levels from the loads upward
    set level 0
    while {[llength $items] > $fanout} {
        set next {}
        set index 0
        foreach group [split_by_location $items $fanout] {
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]

            set name "scan_enable_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_out]
            [$buffer findITerm Y] connect $output
            foreach item $group {
                reconnect [lindex $item 0] $output
            }
            lappend next [list [$buffer findITerm A] {*}[iterm_centre [$buffer findITerm A]]]
            incr index
        }
        puts "scan: scan_en level $level, [llength $next] buffers"
        set items $next
        incr level
    }
    foreach item $items {
        reconnect [lindex $item 0] $root
    }
}
