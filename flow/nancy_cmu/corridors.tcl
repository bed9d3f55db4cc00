# Cells off the partitions

# Move every top cell that stands over a partition into a corridor
# Repair puts its buffers on the straight line between the pins of a net, and
# detailed placement takes a buffer over a partition to the nearest free site,
# often halfway up a channel. Such a net then has no route inside its bounding
# box, since global routing finds no track over a partition, and it
# overflowed there. In a corridor, at the same x, the net has an L-shaped
# route along the corridor.
# A chain of repeaters must leave the partition on the side of its ends, so
# each cell takes the corridor nearer the mean height of the pins that it
# connects to. Only pins off the partitions count, and the passes repeat
# until every chain is decided from its ends. A cell with no such pin takes
# the nearer corridor.
proc move_off_partitions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }

    # Find the cells over a partition
    set over [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                dict set over $inst $box
                break
            }
        }
    }

    # Decide each cell's corridor from its neighbours
    set margin [dbu 0.5]
    set decided [dict create]
    for {set pass 0} {$pass < 50} {incr pass} {
        set progress 0
        dict for {inst box} $over {
            if {[dict exists $decided $inst]} continue
            set heights {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {[dict exists $decided $cell]} {
                        lappend heights [dict get $decided $cell]
                    } elseif {![dict exists $over $cell]} {
                        set pin [$other getBBox]
                        lappend heights [expr {([$pin yMin] + [$pin yMax]) / 2}]
                    }
                }
            }
            if {[llength $heights] == 0} continue
            set mean [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
            if {$mean < ([$box yMin] + [$box yMax]) / 2} {
                dict set decided $inst [expr {[$box yMin] - [[$inst getMaster] getHeight] - $margin}]
            } else {
                dict set decided $inst [expr {[$box yMax] + $margin}]
            }
            incr progress
        }
        if {$progress == 0} break
    }

    # Move them, the undecided ones to the nearer corridor
    dict for {inst box} $over {
        lassign [$inst getLocation] x y
        if {[dict exists $decided $inst]} {
            set y [dict get $decided $inst]
        } elseif {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - [[$inst getMaster] getHeight] - $margin}]
        } else {
            set y [expr {[$box yMax] + $margin}]
        }
        $inst setLocation $x $y
    }
    return [dict size $over]
}
