# Timing ECO on a routed database

# A round follows the routed database's own cells and wires: only new and
# resized cells move, and only the nets whose pins changed are routed again.
proc eco_round {sdc} {
    set block [ord::get_db_block]

    # Time the database with the sign-off parasitics of each corner
    # The flow's corners are WC and BC, which sign-off calls SS and FF.
    set ::clock_tree_built 1
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc $sdc
    foreach {corner spef} [list WC $::env(ECO_SPEF_SLOW) BC $::env(ECO_SPEF_FAST)] {
        if {![file exists $spef]} {
            error "eco: no parasitics at $spef"
        }
        read_spef -corner $corner $spef
    }
    puts "eco: before the repair"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # Hold the existing cells in place
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held [$inst getName]
        }
    }

    # Record the pins of every net, and the master and place of every cell
    set before [dict create]
    foreach net [$block getNets] {
        dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    set cells [dict create]
    foreach name $held {
        set inst [$block findInst $name]
        dict set cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # Repair on the routed parasitics
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    # Free the resized cells for legalization
    # A locked cell that the repair upsized grows in place over its neighbour,
    # and the first run_reader ECO left 40 such overlaps.
    set resized 0
    foreach name $held {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex [dict get $cells $name] 0]} {
            $inst setPlacementStatus PLACED
            incr resized
        }
    }
    puts "eco: $resized resized cells to legalize"
    detailed_placement
    foreach name $held {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "eco: after the repair, before routing"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # Route again the nets whose pins changed, or whose cells changed or moved
    set touched [dict create]
    foreach name $held {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $cells $name]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        set changed [expr {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins}]
        if {$changed || [dict exists $touched [$net getName]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental

    # Stop the router after ten rounds
    # The first ECO of run_reader sat at 8 to 10 markers from the third round
    # to the fourteenth, each round costing up to ten minutes.
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 10 -verbose 1

    # Fill and connect the supplies again
    filler_placement $::env(FILL_CELLS)
    global_connect
}
