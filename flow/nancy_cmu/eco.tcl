# nancy_cmu timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/eco.tcl
source [file join [file dirname [info script]] marker_nets.tcl]
set_thread_count $::env(NUM_CORES)

# Let the incremental round end with the GCells left over
# The routed design keeps the few GCells one track over on the east edge of
# u_run5 that the flow's global routing ended with. Detailed routing resolved
# them there up to r19, and in r20 left five shorts of one net with u_run5,
# whose guides the ECO therefore widens ahead of its routing session
# (marker_nets.tcl).
rename global_route global_route_strict
proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0} {
        lappend args -allow_congestion
    }
    global_route_strict {*}$args
}

# Take late sinks off long buffer chains
# Slew repair at global route buffered some wide fanout nets as chains rather
# than trees. In r12 the east station's slot gates took their enables from the
# end of a chain of 13 BUFx12f (from u_east_station/_2595_, 21 loads a stage)
# and missed setup by 28.7 ps at SS. Sizing cannot mend that, and buffering
# moves failed in r11 (RSZ-0074), so the sink on a failing path that sits
# behind three or more buffers in a row moves to the net ahead of the first.
# At most 8 sinks move onto one net in a pass. The timer keeps that net's
# extracted parasitics, which lack the wires to the moved sinks, so a large
# move looks free to it: in r19, 160 sinks moved onto the builder reset
# inverter (_1750_) read as met, and routed they gave it 1.3 ns of slew and
# -412.8 ps of setup. For the same reason no sink moves more than 50 um from
# the driver of that net, nor onto a register's output. In r20 the inverter
# _2074_ in the east strip moved off ten BUFx6f repeaters onto the output
# station's out_valid register, 496 um west, and routed that net read 1.04 ns
# of slew and -202.8 ps. One sink moved onto the output of the packer's
# final_pending register slowed it by 48 ps, and the paths through its own
# chain to out_data went from +24.0 to -59.6 ps.
proc find_iterm {name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    return $iterm
}
proc shortcut_buffer_chains {} {
    set block [ord::get_db_block]
    set moves {}
    foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
        set names [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
        set run {}
        foreach name $names {
            set iterm [find_iterm $name]
            if {$iterm eq "NULL"} {
                set run {}
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                if {[$iterm isInputSignal]} {
                    lappend run $iterm
                }
                continue
            }
            if {[llength $run] >= 3 && [$iterm isInputSignal]} {
                lappend moves $name [[[lindex $run 0] getNet] getName]
            }
            set run {}
        }
    }
    set moved 0
    set distant 0
    set reach [expr {50 * [$block getDbUnitsPerMicron]}]
    set added [dict create]
    foreach {name root} [lsort -unique -stride 2 $moves] {
        set iterm [find_iterm $name]
        set net [$block findNet $root]
        if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] eq $net} continue
        if {[dict exists $added $root] && [dict get $added $root] >= 8} continue

        # Keep the sink on its chain when it lies far from the net's driver
        # or when a register drives the net
        lassign [[$iterm getInst] getLocation] x y
        set far 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] driver_x driver_y
                set far [expr {abs($x - $driver_x) + abs($y - $driver_y) > $reach || [[[$driver getInst] getMaster] isSequential]}]
            }
        }
        if {$far} {
            incr distant
            continue
        }
        dict incr added $root
        $iterm disconnect
        $iterm connect $net
        incr moved
    }
    puts "eco: $moved sinks moved off buffer chains, $distant left on them, too far from the driver or behind a register"
    return $moved
}

# Take stages off the partition taps that routing made late
# The clock stage balances each partition's clock pin, plus the latency of its
# view, against the mean register arrival on placement parasitics. After
# routing, the stage chains of the central taps ran slower than their
# estimate: in the r12 flat timing at SS the registers of u_run3 were 116.9 ps
# after the top's mean and those of u_run5 20.7 ps. Each late tap loses the
# number of stages, from the end of its chain, that brings it nearest the
# mean at SS and FF together, where that gains at least 5 ps. The hops that
# this moves are repaired below.
source $::env(FLOW_LIB)/clock_tree.tcl
proc align_partition_taps {} {
    set block [ord::get_db_block]
    foreach corner {WC BC} {
        set channel [open [file join $::env(PARTITION_VIEWS) run_reader_$corner.latency]]
        set latency($corner) [string trim [read $channel]]
        close $channel
        set mean($corner) [mean_clock_arrival core_clk $corner]
    }
    set plans {}
    foreach inst [$block getInsts] {
        if {![string match u_run* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set stages {}
        for {set index 0} {[$block findInst clock_tap_${name}_stage_$index] ne "NULL"} {incr index} {
            lappend stages clock_tap_${name}_stage_$index
        }
        if {[llength $stages] == 0} continue
        foreach corner {WC BC} {
            set late($corner) [expr {[corner_arrival [list [get_pins $name/core_clk]] $corner] + $latency($corner) - $mean($corner)}]
            set first [corner_arrival [list [get_pins [lindex $stages 0]/A]] $corner]
            set last [corner_arrival [list [get_pins [lindex $stages end]/Y]] $corner]
            set stage($corner) [expr {($last - $first) / [llength $stages]}]
        }
        set best [list [expr {max(abs($late(WC)), abs($late(BC))) - 5.0}] 0]
        for {set count 1} {$count <= [llength $stages]} {incr count} {
            set miss [expr {max(abs($late(WC) - $count * $stage(WC)), abs($late(BC) - $count * $stage(BC)))}]
            if {$miss < [lindex $best 0]} {
                set best [list $miss $count]
            }
        }
        set count [lindex $best 1]
        puts [format "eco: %s registers %+.1f ps (WC), %+.1f ps (BC) from the mean, stages of %.1f and %.1f ps, %d taken off" \
            $name $late(WC) $late(BC) $stage(WC) $stage(BC) $count]
        if {$count > 0} {
            lappend plans {*}[lrange $stages end-[expr {$count - 1}] end]
        }
    }
    foreach name $plans {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    puts "eco: [llength $plans] clock stages taken off the partition taps"
}

# Mend the slew that repair_design leaves on the sign-off parasitics
# On the r13 sign-off five BUFx3 on the mid station's corridor runs
# (place15762 and four more) reached 0.347 ns at SS, and the far loads of a
# BUFx24 with 100 loads in the east station 0.321 ns at FF, against 0.32 ns.
# repair_design passed both on its own wire estimates. A driver that has a
# larger size in its family takes the largest up to x6. A driver already
# at its largest keeps its nearer half of the loads and hands the farther
# half to a BUFx12f at their centre.
proc slew_violations {} {
    set pins {}
    foreach corner {WC BC} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -corner $corner
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> pin slack]} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}
proc repair_slew_pins {} {
    set block [ord::get_db_block]
    set drivers {}
    foreach name [slew_violations] {
        set iterm [find_iterm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: no pin $name among the slew violations"
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [[$iterm getNet] getName]
        }
    }
    set sized 0
    set split 0
    dict for {name net_name} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        regexp {x(\d+)} $master -> drive
        set larger ""
        foreach other [size_family $master] {
            regexp {x(\d+)} $other -> size
            if {$size > $drive} {
                set larger $other
                set drive $size
            }
        }
        if {$larger ne ""} {
            replace_cell [get_cells $name] $larger
            puts "eco: $name from $master to $larger for slew"
            incr sized
            continue
        }
        set net [$block findNet $net_name]
        lassign [$inst getLocation] x y
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] load_x load_y
            lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm $load_x $load_y]
        }
        set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach load $far {
            lassign $load distance iterm load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set buffer eco_slew_split_$split
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
            -location [list [microns [expr {$sum_x / [llength $far]}]] [microns [expr {$sum_y / [llength $far]}]]] \
            -buffer_name $buffer -net_name ${buffer}_out
        puts "eco: [llength $far] of [llength $loads] loads of $net_name behind $buffer for slew"
        incr split
    }
    puts "eco: $sized drivers sized up and $split nets split for slew"
}

# Clock the fill valid registers from ahead of their cluster buffer
# The six beat_valid registers decode fill_tid and fill_tvalid, so they are
# the fill port's first registers. On the r13 sign-off their window between
# hold at FF and setup at SS was about 2 ps, after three attempts with delay
# on the decode. A clock stage scales less between the corners than the BUFx2
# hold delays on the decode (1.65 against 2.16 from SS to FF), so taking one
# stage off their clock, and giving back the hold delays that this frees,
# opens the window by about 9 ps. The stage is skipped only where the
# registers stay within 35 ps of the mean at both corners, against the port
# skew limit of 55.5 ps. Every arrival is read before the first edit.
proc advance_decode_clock {} {
    foreach corner {WC BC} {
        set mean($corner) [mean_clock_arrival core_clk $corner]
    }
    set plans {}
    foreach pin [get_pins -of_objects [get_cells u_fill_west_station.beat_valid*] -filter "name == CLK"] {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set input [[[$driver getInst] findITerm A] getNet]
        set source [$input getFirstOutput]
        if {$source eq "NULL"} continue
        set source_pin [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
        set early {}
        foreach corner {WC BC} {
            lappend early [expr {$mean($corner) - [corner_arrival [list $source_pin] $corner]}]
        }
        set name [get_full_name $pin]
        if {[tcl::mathfunc::max {*}$early] > 35.0} {
            puts [format "eco: %s stays, its clock source is %.1f ps (WC) and %.1f ps (BC) ahead of the mean" $name {*}$early]
            continue
        }
        puts [format "eco: %s moves to %s, %.1f ps (WC) and %.1f ps (BC) ahead of the mean" $name [$input getName] {*}$early]
        lappend plans $iterm $input
    }
    foreach {iterm net} $plans {
        $iterm disconnect
        $iterm connect $net
    }
    puts "eco: [expr {[llength $plans] / 2}] fill valid registers clocked one stage earlier"
}

# Repair setup by sizing only
# On the routed top the r11 ECO crashed in its first setup pass with buffer
# removal (signal 11 in Resizer::stitchTrees under UnbufferMove::doMove), and
# stopped without it on a buffering move (RSZ-0074, no tree from the global
# routes for net950).
rename repair_design repair_design_plain
proc repair_design {args} {
    align_partition_taps
    advance_decode_clock
    for {set pass 0} {$pass < 3 && [shortcut_buffer_chains] > 0} {incr pass} {}
    repair_design_plain {*}$args
    repair_slew_pins
}

# Shorten the hold chains on paths that miss setup
# The clock stage chains hold endpoints against setup on placement
# parasitics. On the routed r12 top, 256 west fill inputs ended at -6.0 ps
# of setup at SS behind those chains, with hold to spare at FF, and sizing
# cannot mend a chain of BUFx2. A failing path gives up the chain buffers
# that its endpoint's hold slack can spare: about 21 ps of setup at SS and
# 9.7 ps of hold at FF each. The flow's own BUFx2 hold buffers (holdN)
# count as well, since the fill valid decode carries up to seven of them.
# The paths are read out before the first edit, since an edit invalidates
# the timer's paths, and each endpoint's slacks just before its own edits,
# since a chain buffer can be shared by several endpoints.
proc trim_hold_chains {hold_margin setup_margin} {
    set block [ord::get_db_block]
    set found {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
        set chain {}
        foreach point [get_property $path points] {
            if {[regexp {^((eco_)?hold_chain_\d+|hold\d+)/A$} [get_full_name [get_property $point pin]] -> name]} {
                lappend chain $name
            }
        }
        lappend found [get_full_name [get_property $path endpoint]] $chain
    }
    set chained 0
    set removed 0
    foreach {endpoint chain} $found {
        set chain [lmap name $chain {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
            set name
        }]
        if {[llength $chain] == 0} continue
        incr chained
        set pin [get_pins $endpoint]
        set spare [expr {int(floor(([get_property $pin slack_min] - $hold_margin) / 9.7))}]
        set need [expr {int(ceil(($setup_margin - [get_property $pin slack_max]) / 21.0))}]
        set count [expr {min($spare, $need, [llength $chain])}]
        if {$count <= 0} continue
        foreach name [lrange $chain end-[expr {$count - 1}] end] {
            set inst [$block findInst $name]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    puts "eco: $removed hold chain buffers taken off $chained of [expr {[llength $found] / 2}] paths under the setup margin"
}

# Delay hold paths at a branch where setup holds the endpoint short
# An endpoint's worst hold path and its worst setup path can enter it through
# different pins. In r13 the six beat_valid registers missed hold at FF by up
# to 9.1 ps from fill_tvalid, with 15 ps of setup at SS from fill_tid, so no
# chain fits at their D pins. Such a path gets its chain at the latest input
# pin on it whose own setup slack allows the chain. Names and slacks are read
# out before any pin is asked for its setup slack, and every slack before the
# first edit, since the timer's paths do not outlive either.
#
# What is left after that gets a last pass that aims at 2 ps of hold and keeps
# 3 ps of setup. On the r13 routed top, beat_valid[1] had -1.75 ps of hold at
# FF from fill_tid[1] against +25 ps of setup at SS, and -8.85 ps from
# fill_tvalid against +59 ps: one and two BUFx2 at the AND5's pins close both,
# which the full margins do not allow. A pass serves the worst path of each
# endpoint, and each AND5 has five, so the last pass may run six times.
proc delay_hold_branches {hold_margin setup_margin prefix} {
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        set names [lmap point [lrange [get_property $path points] 1 end] {get_full_name [get_property $point pin]}]
        lappend found [get_property $path slack] $names
    }
    set plans [dict create]
    foreach {slack names} $found {
        set need [expr {int(ceil(($hold_margin - $slack) / 9.7))}]
        foreach name [lreverse $names] {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "input"} continue
            set room [expr {int(floor(([get_property $pin slack_max] - $setup_margin) / 21.0))}]
            if {$room >= $need} {
                if {![dict exists $plans $name] || [dict get $plans $name] < $need} {
                    dict set plans $name $need
                }
                break
            }
        }
    }
    set added 0
    dict for {name count} $plans {
        set pin [get_pins $name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
        if {!$placed} {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        }
        for {set i 0} {$i < $count} {incr i} {
            set buffer ${prefix}_$added
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
                -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_out
            incr added
        }
    }
    puts "eco: $added buffers at [dict size $plans] branch pins of [expr {[llength $found] / 2}] hold paths"
    return $added
}

# Size the fill valid decode between hold at FF and setup at SS
# BUFx2 steps of 9.7 ps at FF and 21 ps at SS are coarser than the decode's
# window, so its cells are sized last, one swap at a time within their own
# family, keeping each swap that raises the worst of setup above 3 ps and
# hold above 2 ps over every register that the fill valid and ID ports reach,
# until that worst margin reaches 4 ps for what routing may still shift.
proc decode_endpoints {} {
    set names {}
    foreach delay {max min} {
        foreach path [find_timing_paths -from [get_ports {fill_tvalid fill_tid*}] -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend names [get_full_name [get_property $path endpoint]]
        }
    }
    return [get_pins [lsort -unique $names]]
}
proc decode_margin {pins} {
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_max] - 3.0, [get_property $pin slack_min] - 2.0)}]
    }
    return $worst
}
proc size_family {master} {
    if {![regexp {^([A-Z0-9]+)x(\d+)f?_(ASAP7_75t_\w+)$} $master -> stem drive corner]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells */${stem}x*_$corner] {
        set name [get_name $cell]
        if {[regexp "^${stem}x(\\d+)f?_$corner\$" $name -> size] && $size <= 6 && ![get_property $cell dont_use]} {
            lappend sizes $name
        }
    }
    return [lsort -unique $sizes]
}
proc balance_decode {} {
    set pins [decode_endpoints]
    set cells {}
    set queue [lmap pin $pins {sta::sta_to_db_pin $pin}]
    while {[llength $queue] > 0} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [$inst getName] in $cells} continue
        lappend cells [$inst getName]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend queue $input
            }
        }
    }
    set margin [decode_margin $pins]
    puts [format "eco: fill valid decode, %d registers, %d cells, worst margin %.1f ps" [llength $pins] [llength $cells] $margin]
    set swaps 0
    for {set round 0} {$round < 20 && $margin < 4.0} {incr round} {
        set best [list $margin {} {}]
        foreach name $cells {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            foreach other [size_family $master] {
                if {$other eq $master} continue
                replace_cell $cell $other
                set trial [decode_margin $pins]
                if {$trial > [lindex $best 0] + 0.05} {
                    set best [list $trial $name $other]
                }
                replace_cell $cell $master
            }
        }
        lassign $best trial name other
        if {$name eq ""} break
        puts [format "eco: %s to %s, worst margin %.1f ps" $name $other $trial]
        replace_cell [get_cells $name] $other
        set margin $trial
        incr swaps
    }
    puts [format "eco: %d swaps on the fill valid decode, worst margin %.1f ps" $swaps $margin]
}

# Chain the hold endpoints that repair leaves, with the setup margin kept
# Hold repair keeps 10 ps more setup margin than setup repair does. The r12
# ECO held 10 ps on its estimate, and the west fill inputs that it buffered
# came out at -6.0 ps at SS on the extracted parasitics of the result.
#
# Chains are trimmed twice ahead of setup repair. The second pass leaves 2 ps
# of hold for 3 ps of setup, the margins of the last hold pass, because the
# fill valid decode has no room for the full ones once its clock is advanced.
rename repair_timing repair_timing_plain
source [file join [file dirname [info script]] hold_chains.tcl]
proc repair_timing {args} {
    set hold_setup_margin [expr {$::env(ECO_SETUP_MARGIN) + 10.0}]
    if {[lsearch -exact $args -setup] >= 0} {
        trim_hold_chains $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)
        trim_hold_chains 2.0 3.0
        lappend args -skip_buffer_removal -skip_buffering
    }
    set index [lsearch -exact $args -setup_margin]
    if {[lsearch -exact $args -hold] >= 0 && $index >= 0} {
        lset args [expr {$index + 1}] $hold_setup_margin
    }
    repair_timing_plain {*}$args
    if {[lsearch -exact $args -hold] >= 0} {
        delay_hold_endpoints $::env(ECO_HOLD_MARGIN) $hold_setup_margin eco_hold_chain
        for {set pass 0} {$pass < 3} {incr pass} {
            if {[delay_hold_branches $::env(ECO_HOLD_MARGIN) $hold_setup_margin eco_hold_branch_$pass] == 0} break
        }
        for {set pass 0} {$pass < 6} {incr pass} {
            if {[delay_hold_branches 2.0 3.0 eco_hold_last_$pass] == 0} break
        }
        balance_decode
    }
}

# Leave the shared round's hold delay chains out
# The shared ECO round puts BUFx2 chains at the hold endpoints that repair
# leaves, without looking at setup. In r11 the chains at 27 west station
# inputs took those paths to -105.7 ps of setup at SS. The setup-bounded
# chains above have already served every endpoint that setup allows, so the
# shared round's buffers are skipped. The skip asks the timer nothing: the
# first r12 ECO read a pin's setup slack here, which invalidated the round's
# list of paths, and the next path read crashed the session (signal 11 in
# sta::Properties::getProperty).
rename insert_buffer insert_buffer_plain
proc insert_buffer {args} {
    set name [lindex $args [expr {[lsearch -exact $args -buffer_name] + 1}]]
    if {[string match eco_hold_delay_* $name]} {
        set pin [lindex $args [expr {[lsearch -exact $args -load_pins] + 1}]]
        puts "eco: no delay buffer $name at [get_full_name $pin], setup holds it short"
        return
    }
    insert_buffer_plain {*}$args
}

# Leave the whole level to a routing session of its own
# Routed in the session of the incremental global route, the r18 ECO stopped
# on pins without access points (DRT-1231) in three runs of four and stalled
# at 1,692 markers in the fourth. A new session that routed only the ECO's
# nets stopped so in three runs of three in r19, each time in a round that
# ripped up a net routed before the session (stored[91] SE, job_done_pulse D,
# next_entry[17] SI). The flow's route of the whole level from its guides
# has never stopped so. The ECO therefore unroutes every net, keeping the
# guides of its incremental global route, and flow/nancy_cmu/route_session.tcl
# routes the level in a new session.
proc detailed_route {args} {
    set cleared 0
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "eco: wires of $cleared nets removed, $unrouted nets left for the routing session"

    # Widen the guides of the nets at the route stage's partition markers
    unroute_marker_nets $::env(ECO_ROUTE_DRC)
}

# Repair the routed database in one round
# The flow SDC leaves scan_en free, so the shift paths get their hold repair.
read_db $::env(ECO_ODB)

# Read the sign-off parasitics ahead of the SDC
# The SDC counts the port delays from the register nearest the mean clock
# arrival. Read with no parasitics, it took a register other than sign-off's,
# and the r13 ECO read the fill valid decode 5.4 ps better at SS than sign-off
# did. With the parasitics read first, the two agree to 0.3 ps.
read_spef -corner WC $::env(ECO_SPEF_SLOW)
read_spef -corner BC $::env(ECO_SPEF_FAST)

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
