# nancy_cmu ECO routing, second session

# Route the nets at the ECO's markers again in a new session
# Within the ECO's session the router stalled at 499 markers in r14, however
# often it was started with those nets unrouted (the routing runs 2 and 3 of
# 6_eco.log), most of them at the gated clock nets of the top logic. Started
# in a session of its own on the written database, with the same nets
# unrouted, it went from 1,198 to 0 markers in five rounds on the r13 result.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

# Read the markers that the ECO left
set channel [open $::env(ECO_DRC_REPORT)]
set text [read $channel]
close $channel
set markers [llength [regexp -all -inline {violation type:} $text]]
puts "eco route: $markers markers from the ECO"
if {$markers == 0} {
    exit
}

# Unroute the nets at the markers
read_db $::env(ECO_OUT_ODB)
remove_fillers
set block [ord::get_db_block]
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
        lappend names $name
    }
}
set nets 0
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr nets
    }
}
puts "eco route: $nets nets to route again"

# Route on the top's signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 20 -verbose 1

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT_ODB)
