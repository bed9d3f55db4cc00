# nancy_cmu decode ECO on the routed ECO database

# Balance the fill valid decode on the parasitics of its own routing
# The ECO clocks the beat_valid registers one stage earlier on a net whose
# parasitics it has not yet got for them. In r14 the routed wire to them put
# them 7.6 ps later at FF than the ECO's estimate, and sign-off read -2.2 ps
# of hold on five of them with 15.7 to 31.4 ps of setup. This stage reads the
# sign-off extraction of the routed ECO database, delays the short branches
# and sizes the decode, and routes the nets that it touched.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/flow.tcl
set_thread_count $::env(NUM_CORES)

# Time the routed database as sign-off does
# The parasitics go in ahead of the SDC, so that the port delays count from
# the register that the extraction puts nearest the mean.
read_db $::env(ECO_OUT_ODB)
read_spef -corner WC $::env(ECO_SPEF_SLOW)
read_spef -corner BC $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] decode_balance.tcl]
report_worst_slack -max
report_worst_slack -min

# Hold every cell in place and record the nets' pins
set block [ord::get_db_block]
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Delay the short branches, then size the decode
global_route -start_incremental
for {set pass 0} {$pass < 3} {incr pass} {
    if {[delay_hold_branches 2.0 3.0 eco_decode_branch_$pass] == 0} break
}
balance_decode

# Legalize the resized and new cells
set changed {}
dict for {name placed} $cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne [lindex $placed 0]} {
        $inst setPlacementStatus PLACED
        lappend changed $name
    }
}
detailed_placement
dict for {name placed} $cells {
    [$block findInst $name] setPlacementStatus PLACED
}
puts "eco decode: [llength $changed] cells resized"
report_worst_slack -max
report_worst_slack -min

# Route the nets whose pins changed, or whose cells changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells $name] && [list [[$inst getMaster] getName] [$inst getLocation]] eq [dict get $cells $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins} {
        dict set touched [$net getName] 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco decode: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 20 -verbose 1

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT_ODB)
