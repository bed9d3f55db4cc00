# nancy_cmu routing session after an ECO stage

# Route the nets that an ECO stage left unrouted, in a session of its own
# The timing ECO and the decode stage end with their changed nets unrouted
# and their guides in the database. Routed in the session of the incremental
# global route, the r18 ECO stopped three times on pins without access points
# (DRT-1231) and then stalled at 1,692 markers. A new session on the written
# database went from there to 0 markers in four rounds.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_OUT_ODB)
remove_fillers
set block [ord::get_db_block]

# Count the nets to route
set unrouted 0
foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && $pins > 1} {
        incr unrouted
    }
}
puts "eco route: $unrouted nets to route"

# Route on the top's signal layers
# A round that rips up a net routed before the session can stop on one of
# its pins without access points (DRT-1231), while the same net routed from
# its guide does not. A run that stops so starts again with that pin's net
# unrouted, at most five times.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set routed 0
for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM)_$attempt.log
    if {![catch {tee -file $log "detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 20 -verbose 1"} message]} {
        set routed 1
        break
    }
    set channel [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0} {
        error $message
    }
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco route: no net at $pin after $message"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco route: routing run $attempt stopped at $pin, [$net getName] to route again"
    }
}
if {!$routed} {
    error "eco route: routing stopped five times"
}

# Count the markers left
set channel [open $::env(ECO_DRC_REPORT)]
set markers [llength [regexp -all -inline {violation type:} [read $channel]]]
close $channel
puts "eco route: $markers markers after routing"

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT_ODB)
