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
    # The flow's cell list applies here too. Without it the first r11 ECO
    # repaired hold with HB4xp67 (93 ps at SS against about 20 at FF) and left
    # 207 outer stream inputs 31.5 ps short of setup at sign-off. Hold repair
    # keeps the same setup margin as setup repair.
    set_dont_use $::env(DONT_USE_CELLS)
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

    # Delay the hold endpoints that the repair left
    # repair_timing -hold can stop with a few endpoints open (RSZ-0064). In
    # r11 it left the partition's first scan flop of chain 1 at -17.3 ps, one
    # BUFx2 behind its port buffer. Each such pin gets a chain of BUFx2 beside
    # its cell, at least 8 ps each at the fast corner.
    set step 8.0
    set added 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $step))}]
        set pin_name [get_full_name $pin]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set net [get_nets -of_objects $pin]
            set name eco_hold_delay_${added}
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pin \
                -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_out
            incr added
        }
        puts [format "eco: %s at %.1f ps gets %d delay buffers" $pin_name $slack $count]
    }
    puts "eco: $added delay buffers at the hold endpoints that the repair left"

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
