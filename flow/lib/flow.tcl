# Flow procedures

# Convert between database units and microns
proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the hard macros, sorted by name
proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# List the signal pins of an instance that lie off their layer's tracks
proc macro_pins_off_track {inst} {
    set block [ord::get_db_block]
    set off {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set mterm [$iterm getMTerm]
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set name [$layer getName]
        if {![info exists tracks($name)]} {
            set grid [$block findTrackGrid $layer]
            set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
            set tracks($name) [lsort -integer -unique [expr {$horizontal($name) ? [$grid getGridY] : [$grid getGridX]}]]
        }
        set box [$iterm getBBox]
        if {$horizontal($name)} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {[lsearch -sorted -integer $tracks($name) $centre] < 0} {
            lappend off [$mterm getName]
        }
    }
    return $off
}

# List the ports that match a pattern, in bit order
proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# List a layer's track coordinates between lo and hi, in microns
proc track_positions {layer_name lo hi} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set coords [$grid getGridY]
    } else {
        set coords [$grid getGridX]
    }
    set found {}
    foreach coord $coords {
        set position [microns $coord]
        if {$position >= $lo && $position <= $hi} {
            lappend found $position
        }
    }
    return $found
}

# Drop the positions within [start - before, start + after] of each strap pair
proc clear_of_straps {positions origin offset pitch before after} {
    set clear {}
    foreach position $positions {
        set phase [expr {fmod($position - $origin - $offset + $before, $pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $pitch}]
        }
        if {$phase > $before + $after} {
            lappend clear $position
        }
    }
    return $clear
}

# Pick count positions spread evenly over a sorted list
proc spread {positions count} {
    set total [llength $positions]
    if {$count > $total} {
        error "spread: $count pins need more than the $total free tracks"
    }
    if {$count == 1} {
        return [list [lindex $positions [expr {$total / 2}]]]
    }
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $positions [expr {round($i * ($total - 1.0) / ($count - 1))}]]
    }
    return $picked
}

# Place a pin on a die edge at a position along that edge, in microns
proc place_edge_pin {name edge layer_name position} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [microns [$layer getWidth]]
    set depth 0.24
    switch $edge {
        north {set location [list $position [microns [$die yMax]]]; set size [list $width $depth]}
        south {set location [list $position [microns [$die yMin]]]; set size [list $width $depth]}
        west {set location [list [microns [$die xMin]] $position]; set size [list $depth $width]}
        east {set location [list [microns [$die xMax]] $position]; set size [list $depth $width]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

proc place_edge_pins {names edge layer_name positions} {
    foreach name $names position $positions {
        place_edge_pin $name $edge $layer_name $position
    }
}

# List the signal pins whose track a supply strap takes
proc pins_on_straps {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {[$box getDX] > [$box getDY]} {
                    lappend straps($layer) [list [$box yMin] [$box yMax]]
                } else {
                    lappend straps($layer) [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set name [$layer getName]
                if {![info exists straps($name)]} continue
                set spacing [$layer getSpacing]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set lo [$box yMin]; set hi [$box yMax]
                } else {
                    set lo [$box xMin]; set hi [$box xMax]
                }
                foreach strap $straps($name) {
                    lassign $strap start end
                    if {$lo < $end + $spacing && $hi > $start - $spacing} {
                        lappend found [$bterm getName]
                        break
                    }
                }
            }
        }
    }
    return $found
}

# Measure the mean slow-corner clock arrival at a set of pins, in ps
# It uses the arrival procedures of the SDC's port-budget helper, so the SDC
# must have been read.
proc mean_arrival {pins} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            set total [expr {$total + [dict get $corners WC]}]
            incr count
        }
    }
    if {$count == 0} {
        error "mean_arrival: no clock arrives at [llength $pins] pins"
    }
    return [expr {1e12 * $total / $count}]
}
