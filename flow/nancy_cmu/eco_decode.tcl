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

# Size the paths that the ECO's routing session left short of setup
# The ECO repairs on the extraction of the route stage and then routes the
# whole level again, so the wires that it timed are not the ones that it
# leaves. In r20 the builder's reset pipeline into the packer came out
# 15.4 ps short at SS on the extraction of the ECO at bb57a8b. Only sizing is
# allowed here, because a new cell's wires would have no parasitics.
global_route -start_incremental
repair_timing -setup -setup_margin 5.0 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -skip_vt_swap -skip_crit_vt_swap
puts "eco decode: after setup sizing"
report_worst_slack -max
report_worst_slack -min

# Size up the drivers that the ECO's routing session left over the slew limit
# The ECO sizes such drivers on the route stage's extraction and then routes
# the level again. In r21 two BUFx3 of the fill bus to u_run4 and u_run5
# (place16186, place15622) came out at 0.333 and 0.329 ns at SS on the
# extraction of its database, against the 0.32 ns of the kit's Liberty.
set slew_drivers {}
foreach corner {WC BC} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
            if {[llength $driver] == 1} {
                lappend slew_drivers [get_full_name [get_cells -of_objects $driver]]
            } else {
                lappend slew_drivers $name
            }
        }
    }
}
set slew_left 0
foreach name [lsort -unique $slew_drivers] {
    set cell [get_cells -quiet $name]
    set master [expr {[llength $cell] == 1 ? [get_name [get_lib_cells -of_objects $cell]] : "none"}]
    set drive 0
    regexp {x(\d+)} $master -> drive
    set larger ""
    foreach other [size_family $master] {
        regexp {x(\d+)} $other -> size
        if {$size > $drive} {
            set larger $other
            set drive $size
        }
    }
    if {$larger eq ""} {
        puts "eco decode: $name ($master) has no larger size, its slew stays"
        incr slew_left
        continue
    }
    replace_cell $cell $larger
    puts "eco decode: $name from $master to $larger for slew"
}
puts "eco decode: [llength [lsort -unique $slew_drivers]] drivers over the slew limit, $slew_left left"

# Delay the short branches, then size the decode
for {set pass 0} {$pass < 3} {incr pass} {
    if {[delay_hold_branches 2.0 3.0 eco_decode_branch_$pass] == 0} break
}
balance_decode

# Delay the u_run2 hop into the root buffer
# The partition's fast view puts u_run2's inner_entry outputs about 9 ps later
# than the flat extraction does (r14: 188.8 ps from its clock pin against
# 182 ps flat at in_entry[246]), so the top's ECO saw +7.9 ps of hold where
# flat timing reads -1.1 ps. Every hop endpoint under 14 ps of hold at the top
# gets BUFx2 steps at its D pin, where it has over 700 ps of setup.
set hop_buffers 0
foreach {name slack} [concat {*}[lmap pin [get_pins u_root_west_buffer/in_*/D] {list [get_full_name $pin] [get_property $pin slack_min]}]] {
    set count [expr {int(ceil((14.0 - $slack) / 9.7))}]
    set pin [get_pins $name]
    if {$count <= 0 || [get_property $pin slack_max] - 21.0 * $count < 3.0} continue
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set buffer eco_hop_hold_$hop_buffers
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
            -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_out
        incr hop_buffers
    }
}
puts "eco decode: $hop_buffers buffers on the u_run2 hop into the root"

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

# Route again the nets at the markers that the ECO's session left
source [file join [file dirname [info script]] marker_nets.tcl]
unroute_marker_nets [file join $::env(REPORTS_DIR) eco_drc.rpt]

# Leave the touched nets to a routing session of their own
# Routed in this session, the r15 decode stage stopped once on a pin without
# access points (DRT-1231), and the r18 ECO three times in four runs, so
# flow/nancy_cmu/route_session.tcl routes them.
global_connect
write_db $::env(ECO_OUT_ODB)
