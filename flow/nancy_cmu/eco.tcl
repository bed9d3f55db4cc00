# nancy_cmu timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/eco.tcl
set_thread_count $::env(NUM_CORES)

# Let the incremental round end with the GCells left over
# The routed design keeps the few GCells one track over on the east edge of
# u_run5 that the flow's global routing ended with, and detailed routing
# resolved them there.
rename global_route global_route_strict
proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0} {
        lappend args -allow_congestion
    }
    global_route_strict {*}$args
}

# Hold the detailed router to the top's signal layers
# It otherwise takes the global router's range, which reaches M8, and this
# OpenROAD takes the range only from set_routing_layers.
rename detailed_route detailed_route_unbounded
proc detailed_route {args} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route_unbounded {*}$args
}

# Delay the station taps that run early at the slow corner
# The trunk's wires and the taps' delay buffers scale differently between SS
# and FF, so the west station's port registers sat 62 ps before the mean at SS
# in r11 (port skew limit 55.6 ps) while they met it at FF. Each BUFx2 ahead
# of a tap adds about 20 ps at SS and 9 ps at FF, and a tap stays within
# 25 ps after the mean at FF. The edit runs inside the ECO round, so its nets
# are routed with the round's own.
source $::env(FLOW_LIB)/clock_tree.tcl
proc delay_station_taps {} {
    set block [ord::get_db_block]
    set step [dict create WC 20.0 BC 9.0]
    foreach corner {WC BC} {
        set mean($corner) [mean_clock_arrival core_clk $corner]
    }
    foreach tap {west east} {
        set pins {}
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            if {[clock_tap [[$inst findITerm CLK] getNet]] ne "clock_tap_region_$tap"} continue
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
        }
        foreach corner {WC BC} {
            set offset($corner) [expr {[corner_arrival $pins $corner] - $mean($corner)}]
        }
        set count [expr {int(floor(-$offset(WC) / [dict get $step WC]))}]
        set count [expr {min($count, int(floor((25.0 - $offset(BC)) / [dict get $step BC])))}]
        puts [format "eco: %s tap registers %+.1f ps (WC) and %+.1f ps (BC) from the mean, %d delay buffers" \
            $tap $offset(WC) $offset(BC) [expr {max($count, 0)}]]
        set input [get_pins clock_tap_region_$tap/A]
        for {set i 0} {$i < $count} {incr i} {
            set name clock_tap_region_${tap}_eco_delay_$i
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $input] -load_pins $input \
                -buffer_name $name -net_name ${name}_out
            set buffer [$block findInst $name]
            $buffer setLocation {*}[[$block findInst clock_tap_region_$tap] getLocation]
            $buffer setPlacementStatus PLACED
            [[$buffer findITerm Y] getNet] setSigType CLOCK
        }
    }
}
# Repair setup by sizing only
# On the routed top the r11 ECO crashed in its first setup pass with buffer
# removal (signal 11 in Resizer::stitchTrees under UnbufferMove::doMove), and
# stopped without it on a buffering move (RSZ-0074, no tree from the global
# routes for net950).
rename repair_timing repair_timing_plain
proc repair_timing {args} {
    if {[lsearch -exact $args -setup] >= 0} {
        lappend args -skip_buffer_removal -skip_buffering
    }
    repair_timing_plain {*}$args
}

rename repair_design repair_design_plain
proc repair_design {args} {
    delay_station_taps
    repair_design_plain {*}$args
}

# Repair the routed database in one round
# The flow SDC leaves scan_en free, so the shift paths get their hold repair.
read_db $::env(ECO_ODB)

# Route again the signal nets that the flow's router took onto M8
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set lifted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[$decoder getLayer] eq $m8} {
            odb::dbWire_destroy [$net getWire]
            incr lifted
            break
        }
    }
}
puts "eco: $lifted nets with wires on M8 to route again"
eco_round $::env(FLOW_SDC)
write_db $::env(ECO_OUT_ODB)
