# Fill valid decode hold and sizing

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
# family. Each round keeps the swap that best raises the worst margin (setup
# above 3 ps and hold above 2 ps) over every register that the fill valid and
# ID ports reach, or else their sum up to 4 ps each without lowering the
# worst, until the worst reaches 4 ps for what routing may still shift.
# The registers themselves may take another drive of the same scan flop,
# which the flow's cell list leaves out: an SDFHx4 in place of the SDFHx1
# at beat_valid[4] gave 4.8 ps of hold at FF for 2.7 ps of setup at SS on
# the r14 extraction, since its own hold time is shorter.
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
    set total 0.0
    foreach pin $pins {
        set margin [expr {min([get_property $pin slack_max] - 3.0, [get_property $pin slack_min] - 2.0)}]
        set worst [expr {min($worst, $margin)}]
        set total [expr {$total + min($margin, 4.0)}]
    }
    return [list $worst $total]
}
proc better_margin {trial best} {
    lassign $trial worst total
    lassign $best best_worst best_total
    return [expr {$worst > $best_worst + 0.05 || ($worst > $best_worst - 0.05 && $total > $best_total + 0.05)}]
}
proc size_family {master {scan 0}} {
    if {![regexp {^([A-Z0-9]+)x(\d+)f?_(ASAP7_75t_\w+)$} $master -> stem drive corner]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells */${stem}x*_$corner] {
        set name [get_name $cell]
        if {[regexp "^${stem}x(\\d+)f?_$corner\$" $name -> size] && $size <= 6 && ($scan || ![get_property $cell dont_use])} {
            lappend sizes $name
        }
    }
    return [lsort -unique $sizes]
}
proc balance_decode {} {
    set pins [decode_endpoints]
    set cells [lmap pin $pins {[[sta::sta_to_db_pin $pin] getInst] getName}]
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
    puts [format "eco: fill valid decode, %d registers, %d cells, worst margin %.1f ps" [llength $pins] [llength $cells] [lindex $margin 0]]
    set swaps 0
    for {set round 0} {$round < 20 && [lindex $margin 0] < 4.0} {incr round} {
        set best [list $margin {} {}]
        foreach name $cells {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            foreach other [size_family $master [string match SDFH* $master]] {
                if {$other eq $master} continue
                replace_cell $cell $other
                set trial [decode_margin $pins]
                if {[better_margin $trial [lindex $best 0]]} {
                    set best [list $trial $name $other]
                }
                replace_cell $cell $master
            }
        }
        lassign $best trial name other
        if {$name eq ""} break
        puts [format "eco: %s to %s, worst margin %.1f ps" $name $other [lindex $trial 0]]
        replace_cell [get_cells $name] $other
        set margin $trial
        incr swaps
    }
    puts [format "eco: %d swaps on the fill valid decode, worst margin %.1f ps" $swaps [lindex $margin 0]]
}
