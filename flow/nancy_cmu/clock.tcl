# nancy_cmu after the clock tree

source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/clock_tree.tcl
source [file join [file dirname [info script]] repair_limit.tcl]

# Read the SDC again
# With the tree built, the port delays count from the registers' mean clock
# arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# Read the partitions' mean register clock latency at each corner
set ::insertion [dict create]
foreach corner {WC BC} {
    set file [file join $::env(PARTITION_VIEWS) run_reader_$corner.latency]
    set channel [open $file]
    dict set ::insertion $corner [string trim [read $channel]]
    close $channel
    puts [format "clock: partition registers %.1f ps after the clock pin at %s" [dict get $::insertion $corner] $corner]
}

# Hang each partition clock pin on a tap under its trunk node
set row_top [microns [[[lindex [block_instances] 0] getBBox] yMax]]
set tap_y [expr {$row_top + 2.0}]
set taps {}
foreach inst [block_instances] {
    set name [$inst getName]
    set node [$block findInst clock_trunk_$name]
    lassign [$node getLocation] x y
    set tap [add_clock_buffer clock_tap_$name BUFx12f_ASAP7_75t_L [microns $x] $tap_y [[$node findITerm Y] getNet]]
    [$inst findITerm core_clk] connect $tap
    lappend taps $name
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_region_* $name] && ![string match *_delay_* $name]} {
        lappend taps [string range $name 10 end]
    }
}
global_connect
estimate_parasitics -placement

# Delay of one BUFx2 in a chain, in ps
# Read on the r11 chains at sign-off; the tree builder's estimate agrees
# within 2 ps.
set buffer_delay [dict create WC 17.5 BC 9.7]

# Insert a chain of delay buffers ahead of a clock pin
proc insert_delay_chain {iterm count prefix} {
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
        set net [add_clock_buffer ${prefix}_$i BUFx2_ASAP7_75t_L [microns $x] [microns $y] $net]
    }
    $iterm connect $net
}

# Two kinds of delay element
# A stage is a BUFx16f with a trunk stage's span of wire, laid back and forth
# beside the clock pin, and it scales between the corners as the trunk does.
# A BUFx2 scales as a cell does, more than a stage. Where a branch or a tap
# needs delay, the count of each is chosen to meet its target at SS and at FF
# together.
proc stage_delay {corner} {
    set block [ord::get_db_block]
    set first [$block findInst clock_trunk_u_run2]
    set last [$block findInst clock_trunk_u_run0]
    set count 0
    set inst $last
    while {$inst ne $first} {
        set inst [[[$inst findITerm A] getNet] getFirstOutput]
        set inst [$inst getInst]
        incr count
    }
    set late [corner_arrival [list [get_pins clock_trunk_u_run0/A]] $corner]
    set early [corner_arrival [list [get_pins clock_trunk_u_run2/A]] $corner]
    set ::clock_stage_span [expr {abs([lindex [$last getLocation] 0] - [lindex [$first getLocation] 0]) / 1000.0 / $count}]
    return [expr {($late - $early) / $count}]
}
set element [dict create]
foreach corner {WC BC} {
    dict set element stage $corner [stage_delay $corner]
}
dict set element buffer $buffer_delay
puts [format "clock: a trunk stage of %.1f um takes %.1f ps (WC), %.1f ps (BC); a BUFx2 about %.1f ps, %.1f ps" \
    $::clock_stage_span [dict get $element stage WC] [dict get $element stage BC] [dict get $element buffer WC] [dict get $element buffer BC]]

proc best_mix {need_wc need_bc element} {
    set best {1e9 0 0}
    for {set stages 0} {$stages <= 24} {incr stages} {
        for {set buffers 0} {$buffers <= 24} {incr buffers} {
            set error_wc [expr {$need_wc - $stages * [dict get $element stage WC] - $buffers * [dict get $element buffer WC]}]
            set error_bc [expr {$need_bc - $stages * [dict get $element stage BC] - $buffers * [dict get $element buffer BC]}]
            set error [expr {max(abs($error_wc), abs($error_bc))}]
            if {$error < [lindex $best 0]} {
                set best [list $error $stages $buffers]
            }
        }
    }
    return $best
}

# Lay a chain of stages back and forth beside a clock pin
# The chain runs along the row, or up and down in a station strip, where a
# partition stands beside it.
proc insert_stage_chain {iterm count prefix} {
    set block [ord::get_db_block]
    lassign [[$iterm getInst] getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set core [$block getCoreArea]
    set span $::clock_stage_span
    set west [expr {[microns [[[$block findInst u_run0] getBBox] xMin]]}]
    set east [expr {[microns [[[$block findInst u_run5] getBBox] xMax]]}]
    if {$x < $west || $x > $east} {
        set low [expr {max([microns [$core yMin]] + 2.0, $y - $span / 2)}]
        set high [expr {min([microns [$core yMax]] - 2.0, $low + $span)}]
        set low [expr {$high - $span}]
        set places [list [list $x $low] [list $x $high]]
    } else {
        set low [expr {max([microns [$core xMin]] + 2.0, $x - $span / 2)}]
        set high [expr {min([microns [$core xMax]] - 2.0, $low + $span)}]
        set low [expr {$high - $span}]
        set places [list [list $low $y] [list $high $y]]
    }
    set net [$iterm getNet]
    $iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $places [expr {$i % 2}]] place_x place_y
        set net [add_clock_buffer ${prefix}_$i $::clock_stage_master $place_x $place_y $net]
    }
    $iterm connect $net
}

# Split the leaf nets of trees with long leaves into local clusters
# In the station strips the registers stand in one column along the edge, and
# the tree builder gave single leaf nets 90 to 148 um long there. The west
# station's clock pins reached 110 ps of slew at TT (limit 60) in r11, and the
# leaf wire made its branches drift apart between the estimate and sign-off.
# Every leaf net of such a tree is cut into clusters of at most 20 um along
# its longer side and 12 sinks, each behind a BUFx4f at its centre. The short
# leaves of the tree get the same stage, since splitting only the long ones
# put those sinks 30 ps behind the rest of their tree. Clock gates stay on the
# leaf net, since the branch below each gate is balanced on its own further
# down.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
proc tree_leaves {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaves $net
    }
    return $leaves
}
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [microns $x] [microns $y] $iterm]
    }
    return $sinks
}
proc span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set roots [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 2} continue
    lassign [span $sinks] width height
    if {$width + $height > 40.0} {
        dict set roots [[tree_root $net] getName] {}
    }
}
set split_buffers 0
foreach root [dict keys $roots] {
    foreach net [tree_leaves [$block findNet $root]] {
        set sinks [leaf_sinks $net]
        lassign [span $sinks] width height
        set axis [expr {$height > $width ? 1 : 0}]
        set clusters {}
        set cluster {}
        foreach sink [lsort -real -index $axis $sinks] {
            if {[llength $cluster] >= 12 || ([llength $cluster] > 0 && [lindex $sink $axis] - [lindex $cluster 0 $axis] > 20.0)} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $sink
        }
        lappend clusters $cluster
        set index 0
        foreach cluster $clusters {
            lassign [span $cluster] width height
            set x [expr {[tcl::mathfunc::min {*}[lmap sink $cluster {lindex $sink 0}]] + $width / 2}]
            set y [expr {[tcl::mathfunc::min {*}[lmap sink $cluster {lindex $sink 1}]] + $height / 2}]
            set name clock_split_[regsub -all {[^A-Za-z0-9_]+} [$net getName] _]_$index
            set output [add_clock_buffer $name BUFx4f_ASAP7_75t_L $x $y $net]
            dict lappend roots $root $name
            foreach sink $cluster {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $output
            }
            incr index
            incr split_buffers
        }
    }
}
puts "clock: [dict size $roots] trees with leaves over 40 um split behind $split_buffers cluster buffers"
global_connect
estimate_parasitics -placement

# Delay the early clusters of each split tree towards its mean
# The tree builder balanced its leaves as they were, so the clusters of one
# tree can stand 20 ps apart, most in the ungated trees of the station strips
# (13 registers over 148 um at the west edge). A cluster more than 8 ps before
# the tree's mean gets BUFx2 ahead of its buffer, counted as for the branches
# below. Delaying every cluster to the latest of its tree took 521 buffers and
# 56 ps more insertion delay.
set delayed 0
dict for {root names} $roots {
    set clusters [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        set pins [lmap sink [leaf_sinks [[$inst findITerm Y] getNet]] {get_pins [[[lindex $sink 2] getInst] getName]/[[[lindex $sink 2] getMTerm] getName]}]
        foreach corner {WC BC} {
            dict set clusters $name $corner [corner_arrival $pins $corner]
        }
    }
    foreach corner {WC BC} {
        set times [lmap name [dict keys $clusters] {dict get $clusters $name $corner}]
        set centre($corner) [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    dict for {name times} $clusters {
        set early_wc [expr {$centre(WC) - [dict get $times WC]}]
        set early_bc [expr {$centre(BC) - [dict get $times BC]}]
        if {$early_wc <= 8.0} continue
        set count [expr {int(round(($early_wc / [dict get $buffer_delay WC] + $early_bc / [dict get $buffer_delay BC]) / 2.0))}]
        if {$count <= 0} continue
        insert_delay_chain [[$block findInst $name] findITerm A] $count ${name}_delay
        incr delayed $count
    }
}
puts "clock: $delayed delay buffers ahead of early clusters"
global_connect
estimate_parasitics -placement

# Find the clock gate that heads a register's branch, up to its tap
proc branch_gate {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {[string match clock_tap_* [$inst getName]] || $input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Delay the early branches of each region tap to its latest
# The tree builder balances the branches below the clock gates against the
# ungated registers only roughly. In r06 they arrived 80 to 170 ps apart, and
# every short path between two of them needed hold buffers. A branch is the
# registers below one clock gate, or the ungated registers, which the tree
# builder puts below one head buffer. Each early branch gets a delay chain at
# its gate's clock pin or at that head buffer's input, of stages and BUFx2
# as above.
set branches [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set tap [clock_tap $net]
    if {![string match clock_tap_region_* $tap]} continue
    set gate [branch_gate $net]
    set head [expr {$gate eq "" ? "${tap}_out_regs" : $gate}]
    dict lappend branches $tap $head [get_pins [$inst getName]/CLK]
}
dict for {tap heads} $branches {
    set means [dict create]
    dict for {head pins} $heads {
        foreach corner {WC BC} {
            dict set means $head $corner [corner_arrival $pins $corner]
        }
    }
    foreach corner {WC BC} {
        set latest($corner) [tcl::mathfunc::max {*}[lmap head [dict keys $heads] {dict get $means $head $corner}]]
    }
    set delayed 0
    dict for {head pins} $heads {
        set need_wc [expr {$latest(WC) - [dict get $means $head WC]}]
        set need_bc [expr {$latest(BC) - [dict get $means $head BC]}]
        lassign [best_mix $need_wc $need_bc $element] miss stages buffers
        if {$stages + $buffers == 0} continue
        if {[string match *_out_regs $head]} {
            set net [$block findNet $head]
            if {$net eq "NULL"} {
                puts "clock: $tap has no head buffer for its ungated registers, left as built"
                continue
            }
            set iterm [[[$net getFirstOutput] getInst] findITerm A]
        } else {
            set iterm [[$block findInst $head] findITerm CLK]
        }
        set prefix clock_branch_[regsub -all {[^A-Za-z0-9_]+} $head _]
        if {$stages > 0} {
            insert_stage_chain $iterm $stages ${prefix}_stage
        }
        if {$buffers > 0} {
            insert_delay_chain $iterm $buffers ${prefix}_delay
        }
        incr delayed
    }
    puts [format "clock: %s has %d branches, %d delayed to %.1f ps (WC), %.1f ps (BC)" \
        $tap [dict size $heads] $delayed $latest(WC) $latest(BC)]
}
global_connect
estimate_parasitics -placement

# Measure each tap's registers at each corner
# A region's registers are measured directly. A partition's registers are its
# clock pin plus its own latency from the view of that corner.
source $::env(FLOW_LIB)/scan_stitch.tcl
set ::region_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set tap [clock_tap [[$inst findITerm CLK] getNet]]
    if {$tap eq ""} continue
    dict lappend ::region_pins [string range $tap 10 end] [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
}
proc tap_arrival {tap corner} {
    if {[string match u_run* $tap]} {
        return [expr {[corner_arrival [list [get_pins $tap/core_clk]] $corner] + [dict get $::insertion $corner]}]
    }
    return [corner_arrival [dict get $::region_pins $tap] $corner]
}
set taps [lmap tap $taps {expr {[string match u_run* $tap] || [dict exists $::region_pins $tap] ? $tap : [continue]}}]
set arrivals [dict create]
foreach tap $taps {
    foreach corner {WC BC} {
        dict set arrivals $tap $corner [tap_arrival $tap $corner]
    }
    puts [format "clock: %s registers at %.1f ps (WC), %.1f ps (BC)" $tap \
        [dict get $arrivals $tap WC] [dict get $arrivals $tap BC]]
}

# Delay every tap to the latest, at both corners
# Stages and BUFx2 go ahead of each tap buffer. The FF target may lie up to
# 40 ps past the latest tap where that fits every tap better.
foreach corner {WC BC} {
    set latest($corner) [tcl::mathfunc::max {*}[lmap tap $taps {dict get $arrivals $tap $corner}]]
}
set choice {1e9 0.0 {}}
for {set extra 0.0} {$extra <= 40.0} {set extra [expr {$extra + 2.0}]} {
    set worst 0.0
    set mixes {}
    foreach tap $taps {
        set need_wc [expr {$latest(WC) - [dict get $arrivals $tap WC]}]
        set need_bc [expr {$latest(BC) + $extra - [dict get $arrivals $tap BC]}]
        set mix [best_mix $need_wc $need_bc $element]
        set worst [expr {max($worst, [lindex $mix 0])}]
        lappend mixes $tap [lrange $mix 1 2]
    }
    if {$worst < [lindex $choice 0]} {
        set choice [list $worst $extra $mixes]
    }
}
lassign $choice worst extra mixes
puts [format "clock: taps aimed at %.1f ps (WC) and %.1f ps (BC), worst miss %.1f ps" $latest(WC) [expr {$latest(BC) + $extra}] $worst]

foreach {tap mix} $mixes {
    lassign $mix stages buffers
    set input [[$block findInst clock_tap_$tap] findITerm A]
    if {$stages > 0} {
        insert_stage_chain $input $stages clock_tap_${tap}_stage
    }
    if {$buffers > 0} {
        insert_delay_chain $input $buffers clock_tap_${tap}_delay
    }
    puts "clock: $tap delayed by $stages stages and $buffers buffers"
}
global_connect
estimate_parasitics -placement

# Report each tap against the mean register arrival
# Port registers must stay within 55.6 ps of the mean at every corner.
foreach corner {WC BC} {
    set mean($corner) [mean_clock_arrival core_clk $corner]
}
puts [format "clock: mean register arrival %.1f ps (WC), %.1f ps (BC)" $mean(WC) $mean(BC)]
foreach tap $taps {
    puts [format "clock: %s registers now at %.1f ps (WC), %.1f ps (BC), %+.1f and %+.1f from the mean" $tap \
        [set wc [tap_arrival $tap WC]] [set bc [tap_arrival $tap BC]] [expr {$wc - $mean(WC)}] [expr {$bc - $mean(BC)}]]
}
foreach station {west east} {
    foreach corner {WC BC} {
        set times {}
        foreach pin [dict get $::region_pins region_$station] {
            lappend times [expr {[corner_arrival [list $pin] $corner] - $mean($corner)}]
        }
        set range($corner) [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts "clock: $station station registers $range(WC) ps (WC), $range(BC) ps (BC) from the mean"
}

# Read the SDC again, since the port delays follow the new mean arrival
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the decoded fill valids from the earliest cluster beside them
# The west station decodes fill_tid into six beat_valid registers through one
# inverter and an AND5, so their hold paths from the ports are the shortest of
# the station. In r12 beat_valid[5] kept -18.4 ps of hold at FF against
# +47.9 ps of setup at SS, which BUFx2 delay (about 2.2 ps of SS setup for
# each ps of FF hold) cannot share out, while an earlier clock gives hold at
# about 1.5 ps of setup a ps. Each of these registers moves to the cluster
# buffer within 20 um of it that arrives earliest, if that gains 4 ps at SS.
# Moving them to the long leaf net ahead of the cluster buffer, tried first,
# made them 15 ps later with 100 ps of clock slew. Clusters behind a clock
# gate are skipped, because these registers must load at every edge. In r17
# beat_valid[5] went to a cluster of the west station's gated data clock.
proc gated_tree {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set clusters {}
foreach inst [$block getInsts] {
    if {[string match clock_split_* [$inst getName]] && ![gated_tree [[$inst findITerm A] getNet]]} {
        lassign [$inst getLocation] x y
        lappend clusters [list [$inst getName] [microns $x] [microns $y] \
            [corner_arrival [list [get_pins [$inst getName]/Y]] WC]]
    }
}
set moved_registers 0
foreach path [find_timing_paths -from [get_ports {fill_tid* fill_tvalid}] -path_delay min -group_path_count 100 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_split_* [[$driver getInst] getName]]} continue
    set current [[$driver getInst] getName]
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set best [lsearch -inline -exact -index 0 $clusters $current]
    set now [lindex $best 3]
    foreach cluster $clusters {
        lassign $cluster name cluster_x cluster_y arrival
        if {abs($cluster_x - $x) + abs($cluster_y - $y) <= 20.0 && $arrival < [lindex $best 3]} {
            set best $cluster
        }
    }
    if {[lindex $best 3] > $now - 4.0} continue
    $clock_pin disconnect
    $clock_pin connect [[[$block findInst [lindex $best 0]] findITerm Y] getNet]
    puts [format "clock: %s moved to %s, %.1f ps earlier at WC" [$inst getName] [lindex $best 0] [expr {$now - [lindex $best 3]}]]
    incr moved_registers
}
estimate_parasitics -placement
puts "clock: $moved_registers fill valid registers moved to earlier clusters"

# Delay the clock gates whose enable arrives late
# A gate's clock pin leads its registers by the depth of its tree, so its
# enable has about 130 ps less than a register path. The mid station's data
# gate takes its enable from the west station's beat_valid registers, 540 um
# away, and missed by 41.7 ps at global route (r12) against 11.8 ps on the
# placement estimate here. Such a gate is delayed, with its registers, by the
# smaller of its enable's shortfall against 60 ps and the setup slack of the
# paths that its registers launch, less 30 ps. Hold at its registers is
# repaired below. A gate with a register on a port path is left alone, since
# port registers must stay within 55.6 ps of the mean.
#
# Where its registers launch into a partition, the partition's own input
# budget bounds the delay instead of the timing view: the pin must be reached
# within 75% of the period after the mean arrival. In r12 the mid station's
# gate was delayed by 104 ps against 266 ps of slack through the view, and
# the flat timing then missed by 49.2 ps into u_run5. The flat timing also
# derates the top's clock paths by 5% each way (10% of the launch clock
# arrival) and the data path by 5%, and the long fill segments lost about
# 40 ps from this estimate to the routed parasitics, so all three are kept
# back as well. On the r12 figures this allows about 48 ps.
proc partition_budget_slack {registers mean} {
    set worst 1e9
    foreach path [find_timing_paths -from $registers -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![string match u_run*/* [get_full_name $pin]]} continue
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set launch [get_property [lindex [get_property $path points] 0] arrival]
        set slack [expr {$mean + 0.75 * 1111.0 - $arrival - 0.1 * $launch - 0.05 * ($arrival - $launch) - 40.0}]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}
proc gated_registers {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend pins [get_pins [$inst getName]/CLK]
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}
proc on_port_path {registers} {
    set cells [get_cells -of_objects $registers]
    return [expr {[llength [find_timing_paths -from [all_inputs] -to $cells -path_delay max]] > 0
        || [llength [find_timing_paths -from $registers -to [all_outputs] -path_delay max]] > 0}]
}
set skewed 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set enable [get_property [get_pins [$gate getName]/ENA] slack_max]
    if {$enable >= 60.0} continue
    set registers [gated_registers $gate]
    if {[llength $registers] == 0 || [on_port_path $registers]} continue
    set launched [get_property [lindex [find_timing_paths -from $registers -path_delay max] 0] slack]
    set budget [partition_budget_slack $registers $mean(WC)]
    set delay [expr {min(60.0 - $enable, $launched - 30.0, $budget)}]
    if {$delay < 10.0} continue
    lassign [best_mix $delay [expr {$delay * [dict get $element stage BC] / [dict get $element stage WC]}] $element] miss stages buffers
    set prefix clock_skew_[regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]
    set iterm [$gate findITerm CLK]
    if {$stages > 0} {
        insert_stage_chain $iterm $stages ${prefix}_stage
    }
    if {$buffers > 0} {
        insert_delay_chain $iterm $buffers ${prefix}_delay
    }
    estimate_parasitics -placement
    puts [format "clock: %s enable at %.1f ps, its registers launch with %.1f ps (%.1f ps to partition budgets), delayed by %d stages and %d buffers" \
        [$gate getName] $enable $launched $budget $stages $buffers]
    incr skewed
}
puts "clock: $skewed clock gates delayed for their enables"

# Repair setup and hold, then legalize
repair_timing_helper -setup
repair_timing_helper -hold

# Delay the hold endpoints that repair leaves
# An input path counts from the reference register at the mean, on the early
# derate, against the station register on the late derate, about 48 ps apart
# at FF with 480 ps of insertion. The fill inputs run a few um to their
# registers, and hold repair stopped with 34 ps left on 256 of them
# (RSZ-0064).
source [file join [file dirname [info script]] hold_chains.tcl]
delay_hold_endpoints $::env(HOLD_SLACK_MARGIN) 10.0 hold_chain
report_worst_slack -min
report_worst_slack -max

source [file join [file dirname [info script]] corridors.tcl]
puts "clock: [move_off_partitions] cells moved off the partitions into the corridors"
detailed_placement
check_placement -verbose
