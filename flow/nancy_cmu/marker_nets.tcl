# nancy_cmu nets at routing markers

# Unroute the nets at the markers of a routing report
# A net whose marker names a partition gets guides on every layer over its
# pins and 3 um around them. In r20 the global route of station_data[112]
# (net21416) dropped from M7 to M6 a gcell inside the east edge of u_run5,
# where the east strip was over capacity, and detailed routing kept its five
# shorts with the partition for 30 rounds, since the guide left it no way
# round. Over the wider box the router can keep to the corridor and strip.
proc unroute_marker_nets {report} {
    if {![file exists $report]} {
        error "marker nets: no routing report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set block [ord::get_db_block]

    # Find the partition instances
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "run_reader"} {
            lappend partitions [$inst getName]
        }
    }

    # Collect each marker's nets, and whether it names a partition
    set nets [dict create]
    set markers [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end]
    foreach marker $markers {
        set names {}
        set at_partition 0
        foreach source [regexp -all -inline {(?:net|inst|iterm|bterm|obs):\S+} $marker] {
            regexp {^(\w+):(.*)$} $source match kind name
            if {$kind eq "net" && $name ni {VDD VSS}} {
                lappend names $name
            }
            if {$kind eq "inst" && $name in $partitions} {
                set at_partition 1
            }
        }
        foreach name $names {
            if {![dict exists $nets $name]} {
                dict set nets $name 0
            }
            if {$at_partition} {
                dict set nets $name 1
            }
        }
    }
    puts "marker nets: [llength $markers] markers in [file tail $report], [dict size $nets] nets"

    # Unroute them and widen the guides of those at a partition
    set tech [ord::get_db_tech]
    set bottom [$tech findRoutingLayer 1]
    set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    set widened 0
    dict for {name at_partition} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "marker nets: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {!$at_partition} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set box [odb::new_Rect [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
            [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        for {set level [$bottom getRoutingLevel]} {$level <= [$top getRoutingLevel]} {incr level} {
            set layer [$tech findRoutingLayer $level]
            odb::dbGuide_create $net $layer $layer $box 0
            if {$level < [$top getRoutingLevel]} {
                odb::dbGuide_create $net $layer [$tech findRoutingLayer [expr {$level + 1}]] $box 0
            }
        }
        puts "marker nets: $name at a partition, guides over [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]}] on every layer"
        incr widened
    }
    puts "marker nets: [dict size $nets] nets to route again, $widened with wider guides"
    return [dict size $nets]
}
