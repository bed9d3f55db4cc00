# Top-level bus plan

# usage: BUS_PLAN_ODB=build/nancy_cmu/eco/results/6_final.odb BUS_PLAN_FLAT=build/checks/flat_timing
#        BUS_PLAN_LATENCY=build/checks/latency/latency.tsv BUS_PLAN_OUT=doc/bus_plan.rst [BUS_PLAN_MODE=func]
#        openroad -no_init -exit scripts/bus_plan.tcl
# BUS_PLAN_FLAT is the output folder of scripts/flat_timing.sh, whose
# MODE_SS and MODE_FF folders give the segment and partition pin slacks.

set start [clock seconds]

proc fail {message} {
    puts "FAIL: bus_plan: $message"
    exit 1
}

proc progress {message} {
    puts [format "bus_plan: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Check the inputs
set odb_file [setting BUS_PLAN_ODB]
set flat_dir [setting BUS_PLAN_FLAT]
set out_file [setting BUS_PLAN_OUT]
set mode [setting BUS_PLAN_MODE func]
set latency_file [setting BUS_PLAN_LATENCY]
foreach {variable value} [list BUS_PLAN_ODB $odb_file BUS_PLAN_FLAT $flat_dir BUS_PLAN_OUT $out_file BUS_PLAN_LATENCY $latency_file] {
    if {$value eq ""} {
        fail "$variable is not set"
    }
}

# Read the latencies measured in netlist simulation
if {![file readable $latency_file]} {
    fail "cannot read $latency_file"
}
set channel [open $latency_file]
set latency_source ""
set latencies {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^# netlists: (.*)$} $line -> latency_source]} continue
    if {$line eq "" || [string match path\t* $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
        fail "unparsed line in $latency_file: $line"
    }
    lappend latencies $fields
}
close $channel
if {[llength $latencies] != 7} {
    fail "$latency_file gives [llength $latencies] latency rows, not 7"
}
if {![file readable $odb_file]} {
    fail "cannot read $odb_file"
}
foreach corner {SS FF} {
    foreach name {segments.tsv port_pins.tsv feedthroughs.tsv} {
        if {![file readable [file join $flat_dir ${mode}_$corner $name]]} {
            fail "cannot read [file join $flat_dir ${mode}_$corner $name]; run scripts/flat_timing.sh first"
        }
    }
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "nancy_cmu"} {
    fail "$odb_file holds no nancy_cmu block"
}
set dbu [$block getDbUnitsPerMicron]
progress "read $odb_file: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Sort the instances by kind
# ASAP7 names its sequential cells DFF*, SDF*, DHL*, DLL*, ICG* and ASYNC_DFF*.
proc kind_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return block
    }
    set name [$master getName]
    if {[regexp {^ICG} $name]} {
        return gate
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} {
        return register
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        return buffer
    }
    if {[regexp {^TIE} $name]} {
        return tie
    }
    return logic
}

proc unit_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^([A-Za-z0-9_]+(\[[0-9]+\])?)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc signal_net {object} {
    set net [$object getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        return ""
    }
    return $net
}

# Find the partition copies and their outlines
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "run_reader"} {
        dict set partitions [$inst getName] $inst
    }
}
set partitions [dict create {*}[lsort -dictionary -stride 2 -index 0 $partitions]]
if {[dict size $partitions] != 6} {
    fail "$odb_file holds [dict size $partitions] run_reader instances, not 6: [dict keys $partitions]"
}
foreach name {u_run0 u_run1 u_run2 u_run3 u_run4 u_run5} {
    if {![dict exists $partitions $name]} {
        fail "no instance $name of run_reader in $odb_file"
    }
}

proc block_pin {copy pin} {
    set inst [dict get $::partitions $copy]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$copy has no pin $pin"
    }
    return $iterm
}

proc block_pins {copy pattern} {
    set found {}
    foreach iterm [[dict get $::partitions $copy] getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            lappend found $iterm
        }
    }
    if {![llength $found]} {
        fail "$copy has no pin matching $pattern"
    }
    return $found
}

proc ports {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]] || [$bterm getName] eq $pattern} {
            lappend found [list [$bterm getName] $bterm]
        }
    }
    if {![llength $found]} {
        fail "no port matches $pattern"
    }
    return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Walk a bus from its drivers toward its loads, or back from its loads
# The walk passes through buffers and logic and stops at registers, clock
# gates, partitions and ports. Registers of the station units count as
# stations and are walked through. Scan pins are left to the chain walk.
proc trace {direction objects stations} {
    set nets {}
    set queue {}
    foreach object $objects {
        set net [signal_net $object]
        if {$net ne ""} {
            lappend queue $net
        }
    }
    set found {}
    set result [dict create nets {} stations {} ends {} pins {} ports {}]
    while {[llength $queue]} {
        set next {}
        foreach net $queue {
            if {[dict exists $nets $net]} {
                continue
            }
            dict set nets $net 1
            foreach iterm [$net getITerms] {
                set is_output [$iterm isOutputSignal]
                if {($direction eq "forward") == $is_output} {
                    continue
                }
                set inst [$iterm getInst]
                set kind [kind_of $inst]
                set pin [[$iterm getMTerm] getName]
                switch -- $kind {
                    block {
                        if {![regexp {^scan_(in|out)} $pin]} {
                            dict lappend result pins [pin_name $iterm]
                        }
                    }
                    tie {
                        dict lappend result ends "tie cells"
                    }
                    gate {
                        dict lappend result ends "clock gates"
                    }
                    register {
                        if {$pin in {SE SI CLK}} {
                            continue
                        }
                        set unit [unit_of $inst]
                        if {$unit ni $stations} {
                            if {![string match *reset* $unit]} {
                                dict lappend result ends $unit
                            }
                            continue
                        }
                        if {[dict exists $found $unit $inst]} {
                            continue
                        }
                        dict set found $unit $inst 1
                        foreach other [$inst getITerms] {
                            set other_pin [[$other getMTerm] getName]
                            if {$direction eq "forward" ? [$other isOutputSignal] : ($other_pin in {D})} {
                                set net [signal_net $other]
                                if {$net ne ""} {
                                    lappend next $net
                                }
                            }
                        }
                    }
                    default {
                        foreach other [$inst getITerms] {
                            if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                                set net [signal_net $other]
                                if {$net ne ""} {
                                    lappend next $net
                                }
                            }
                        }
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                if {($direction eq "forward") == ([$bterm getIoType] eq "OUTPUT")} {
                    dict lappend result ports [$bterm getName]
                }
            }
        }
        set queue $next
    }
    dict set result nets [dict keys $nets]
    dict set result stations [dict map {unit insts} $found {dict keys $insts}]
    return $result
}

# Follow one scan chain from its input port to its output port
# Only buffers and inverters may stand between two chain elements.
proc scan_chain {index} {
    set bterm [lindex [ports scan_in\[$index\]] 0]
    set net [signal_net $bterm]
    set nets {}
    set flops {}
    set blocks {}
    for {set step 0} {$net ne ""} {incr step} {
        if {$step > 100000} {
            fail "scan chain $index does not end within 100,000 elements"
        }
        set found {}
        set queue [list $net]
        while {[llength $queue]} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lappend nets $current
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                switch -- [kind_of $inst] {
                    register {
                        if {$pin eq "SI"} {
                            lappend found [list flop $inst]
                        }
                    }
                    block {
                        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
                            lappend found [list block $inst $chain]
                        }
                    }
                    buffer {
                        foreach other [$inst getITerms] {
                            if {[$other isOutputSignal] && [signal_net $other] ne ""} {
                                lappend queue [signal_net $other]
                            }
                        }
                    }
                }
            }
            foreach port [$current getBTerms] {
                if {[$port getName] eq "scan_out\[$index\]"} {
                    lappend found [list port $port]
                }
            }
        }
        if {[llength $found] != 1} {
            fail "scan chain $index: the net [$net getName] leads to [llength $found] chain elements, not one"
        }
        lassign [lindex $found 0] kind object chain
        switch -- $kind {
            port {
                return [dict create nets $nets flops $flops blocks $blocks]
            }
            flop {
                lappend flops $object
                set net ""
                foreach other [$object getITerms] {
                    if {[$other isOutputSignal]} {
                        set net [signal_net $other]
                    }
                }
            }
            block {
                lappend blocks "[$object getName] chain $chain"
                set net [signal_net [$object findITerm scan_out\[$chain\]]]
            }
        }
        if {$net eq ""} {
            fail "scan chain $index stops at [$object getName]"
        }
    }
    fail "scan chain $index has no net at scan_in\[$index\]"
}

# Decide where the lengths come from
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
if {$routed} {
    set length_source routed
    set length_note "Lengths and layers are taken from the routed wires."
} elseif {$guided} {
    set length_source guides
    set length_note "The database is not routed. Layers and lengths are an estimate from the global routing guides\
        (from one GCell centre to the other along each guide), not routed wire."
} else {
    set length_source none
    set length_note "The database is neither routed nor globally routed, so no layer is known. The length column gives\
        the half-perimeter of each net's pins, summed over the bus, as an estimate."
}
progress "lengths from $length_source ($routed nets with wires, $guided with guides)"
if {$length_source eq "none"} {
    puts "bus_plan: NOTE: $odb_file is not routed; layers are reported as not routed"
}

# Measure the wire of one net by layer, its length over partitions and its pin box
set outlines {}
dict for {name inst} $partitions {
    set box [$inst getBBox]
    lappend outlines [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc over_partitions {x0 y0 x1 y1} {
    set length 0
    foreach outline $::outlines {
        lassign $outline name left bottom right top
        if {$x0 == $x1} {
            if {$x0 > $left && $x0 < $right} {
                set length [expr {$length + max(0, min(max($y0, $y1), $top) - max(min($y0, $y1), $bottom))}]
            }
        } elseif {$y0 > $bottom && $y0 < $top} {
            set length [expr {$length + max(0, min(max($x0, $x1), $right) - max(min($x0, $x1), $left))}]
        }
    }
    return $length
}

# One decoder serves every net, since deleting one and letting Tcl release
# it frees it twice.
set decoder [odb::dbWireDecoder]

proc measure_net {net} {
    set layers {}
    set over 0
    set unrouted 0
    switch -- $::length_source {
        routed {
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                set unrouted 1
            } else {
                set decoder $::decoder
                $decoder begin $wire
                set previous {}
                while {1} {
                    set op [$decoder next]
                    if {$op == $odb::dbWireDecoder_END_DECODE} {
                        break
                    }
                    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE]} {
                        set previous {}
                    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                        lassign [$decoder getPoint] x y
                        set layer [[$decoder getLayer] getName]
                        if {[llength $previous]} {
                            lassign $previous px py player
                            if {$player eq $layer && ($px != $x || $py != $y)} {
                                dict incr layers $layer [expr {abs($x - $px) + abs($y - $py)}]
                                set over [expr {$over + [over_partitions $px $py $x $y]}]
                            }
                        }
                        set previous [list $x $y $layer]
                    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
                        if {[llength $previous]} {
                            lset previous 2 [[$decoder getLayer] getName]
                        }
                    }
                }
            }
        }
        guides {
            set guides [$net getGuides]
            if {![llength $guides]} {
                set unrouted 1
            }
            foreach guide $guides {
                set box [$guide getBox]
                set width [expr {[$box xMax] - [$box xMin]}]
                set height [expr {[$box yMax] - [$box yMin]}]
                set length [expr {abs($width - $height)}]
                if {$length > 0} {
                    dict incr layers [[$guide getLayer] getName] $length
                }
            }
        }
    }

    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
        }
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set hpwl 0
    if {[llength $xs] > 1} {
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return [list $layers $over $hpwl $unrouted]
}

# Read the flat timing's segment and pin slacks
proc read_rows {file columns} {
    set handle [open $file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set rows {}
    set header {}
    foreach line $lines {
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line "\t"]
        if {$columns eq "header" && ![llength $header]} {
            set header $fields
            continue
        }
        set names [expr {$columns eq "header" ? $header : $columns}]
        if {[llength $fields] != [llength $names]} {
            fail "unreadable line in $file: $line"
        }
        set row {}
        foreach key $names value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    if {![llength $rows]} {
        fail "$file holds nothing"
    }
    return $rows
}

set segment_slacks {}
set pin_slacks {}
set feedthroughs {}
foreach corner {SS FF} {
    foreach row [read_rows [file join $flat_dir ${mode}_$corner segments.tsv] {mode corner bus name setup hold setup_end hold_end}] {
        dict set segment_slacks [list [dict get $row bus] [dict get $row name]] $corner setup [dict get $row setup]
        dict set segment_slacks [list [dict get $row bus] [dict get $row name]] $corner hold [dict get $row hold]
    }
    foreach row [read_rows [file join $flat_dir ${mode}_$corner port_pins.tsv] header] {
        set check [expr {[dict get $row side] eq "max" ? "setup" : "hold"}]
        dict set pin_slacks [dict get $row copy] [dict get $row pin] $corner $check [dict get $row slack]
    }
    foreach row [read_rows [file join $flat_dir ${mode}_$corner feedthroughs.tsv] header] {
        dict set feedthroughs [dict get $row copy] $corner [dict get $row outside_ends]
    }
}
progress "read [dict size $segment_slacks] segments and the pins of [dict size $pin_slacks] copies from $flat_dir"

# Give the worst slack of the named segments or partition pins
proc worst {values} {
    set numbers [lsearch -all -inline -regexp $values {^-?[0-9.]+$}]
    if {![llength $numbers]} {
        return "no path"
    }
    return [format %.1f [tcl::mathfunc::min {*}$numbers]]
}

proc segment_slack {patterns corner check} {
    set values {}
    set matched 0
    dict for {key corners} $::segment_slacks {
        foreach pattern $patterns {
            lassign $pattern bus name
            if {[lindex $key 0] eq $bus && [string match $name [lindex $key 1]]} {
                incr matched
                if {[dict exists $corners $corner $check]} {
                    lappend values [dict get $corners $corner $check]
                }
            }
        }
    }
    if {!$matched} {
        fail "no flat timing segment matches $patterns"
    }
    return [worst $values]
}

proc pin_slack {copies patterns corner check} {
    set values {}
    foreach copy $copies {
        if {![dict exists $::pin_slacks $copy]} {
            fail "the flat timing measured no pin of $copy"
        }
        dict for {pin corners} [dict get $::pin_slacks $copy] {
            foreach pattern $patterns {
                if {([string match $pattern $pin] || $pattern eq $pin) && [dict exists $corners $corner $check]} {
                    lappend values [dict get $corners $corner $check]
                }
            }
        }
    }
    return [worst $values]
}

# Describe one bus
set rows {}
set details {}
proc bus {name width traces slack copies} {
    set nets {}
    set stations {}
    set ends {}
    set pins {}
    foreach result $traces {
        foreach net [dict get $result nets] {
            dict set nets $net 1
        }
        dict for {unit insts} [dict get $result stations] {
            foreach inst $insts {
                dict set stations $unit $inst 1
            }
        }
        foreach end [dict get $result ends] {
            dict incr ends $end
        }
        foreach pin [dict get $result pins] {
            dict set pins $pin 1
        }
    }

    set layers {}
    set over 0
    set hpwl 0
    set unrouted 0
    foreach net [dict keys $nets] {
        lassign [measure_net $net] net_layers net_over net_hpwl net_unrouted
        dict for {layer length} $net_layers {
            dict incr layers $layer $length
        }
        set over [expr {$over + $net_over}]
        set hpwl [expr {$hpwl + $net_hpwl}]
        incr unrouted $net_unrouted
    }
    incr ::unrouted_nets $unrouted

    set station_text {}
    dict for {unit insts} $stations {
        set xs [lmap inst [dict keys $insts] {
            set box [$inst getBBox]
            microns [expr {([$box xMin] + [$box xMax]) / 2}]
        }]
        lappend station_text [format "``%s``: %d registers at x %.1f to %.1f um" $unit [dict size $insts] \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    if {![llength $station_text]} {
        set station_text {none}
    }

    set total 0
    set layer_text {}
    foreach layer [lsort -dictionary [dict keys $layers]] {
        set total [expr {$total + [dict get $layers $layer]}]
        lappend layer_text [format "%s %.1f" $layer [microns [dict get $layers $layer]]]
    }
    switch -- $::length_source {
        routed {
            set length_text [format "%.1f" [microns $total]]
        }
        guides {
            set length_text [format "%.1f (estimate)" [microns $total]]
            set layer_text [list "estimate [join $layer_text {, }]"]
        }
        none {
            set layer_text [list "not routed"]
            set length_text [format "%.1f (HPWL)" [microns $hpwl]]
        }
    }
    if {$unrouted && $::length_source ne "none"} {
        set missing "$unrouted of [dict size $nets] nets without [expr {$::length_source eq "routed" ? "wire" : "guides"}]"
        if {$unrouted == [dict size $nets]} {
            set layer_text [list "not routed ($missing)"]
            set length_text "not routed"
        } else {
            lappend layer_text $missing
            append length_text " (partial)"
        }
    }
    if {![llength $layer_text]} {
        set layer_text {none}
    }

    set through {}
    foreach copy $copies {
        foreach corner {SS FF} {
            if {![dict exists $::feedthroughs $copy $corner]} {
                fail "the flat timing did not check $copy for feedthroughs"
            }
            if {[dict get $::feedthroughs $copy $corner] != 0} {
                lappend through "$copy: [dict get $::feedthroughs $copy $corner] ends at $corner"
            }
        }
    }
    set through_text [expr {[llength $through] ? [join [lsort -unique $through] ", "] : "none"}]
    if {$::length_source eq "routed" && $over > 0} {
        append through_text [format ", %.1f um over partitions" [microns $over]]
    }

    set slack_values {}
    foreach corner {SS FF} {
        foreach check {setup hold} {
            lassign $slack kind arguments
            if {$kind eq "segments"} {
                lappend slack_values [segment_slack $arguments $corner $check]
            } elseif {$kind eq "pins" && [llength [lindex $arguments 0]]} {
                lappend slack_values [pin_slack [lindex $arguments 0] [lindex $arguments 1] $corner $check]
            } else {
                lappend slack_values "not timed"
            }
        }
    }

    lappend ::rows [list $name $width [join $layer_text ", "] [join $station_text "; "] $through_text $length_text {*}$slack_values]
    set end_text [join [lmap {end count} $ends {expr {"$end ($count)"}}] ", "]
    set pin_groups {}
    foreach pin [dict keys $pins] {
        dict incr pin_groups [regsub {\[[0-9]+\]$} [lindex [split $pin /] end] ""]
    }
    set pin_text [join [lmap {pin count} $pin_groups {expr {"$pin ($count)"}}] ", "]
    lappend ::details [list $name [dict size $nets] [expr {$pin_text eq "" ? "none" : $pin_text}] $end_text]
    progress "$name: [dict size $nets] nets, [dict size $stations] stations, [dict size $pins] partition pins"
}

set copies {u_run0 u_run1 u_run2 u_run3 u_run4 u_run5}
set unrouted_nets 0
set fill_stations {u_fill_west_station u_fill_mid_station}

# Trace the fill bus from the west port to every partition
set fill_ports [concat [ports fill_tdata*] [ports fill_tid*] [ports fill_tlast] [ports fill_tvalid]]
set fill [trace forward $fill_ports $fill_stations]
set fill_pins [llength [lsort -unique [lsearch -all -inline [dict get $fill pins] u_run*/fill_*]]]
bus "fill" "[llength $fill_ports] at the port, [format %g [expr {$fill_pins / 6.0}]] at each partition" [list $fill] \
    {segments {{fill *}}} $copies

# Trace the credit return of each partition
foreach copy $copies {
    set credit [trace forward [list [block_pin $copy fill_credit]] $fill_stations]
    bus "credit ``$copy``" 1 [list $credit] \
        [list segments [list [list credit "$copy -> *"] {credit "u_fill_mid_station -> u_fill_west_station"} \
            {credit "u_fill_west_station -> fill_credit, fill_tready"}]] [list $copy]
}

# Trace the neighbour hops toward the root
foreach {sender receiver} {
    u_west_end_source u_run0 u_run0 u_run1 u_run1 u_run2 u_run2 u_root_west_buffer
    u_east_end_source u_run5 u_run5 u_run4 u_run4 u_run3 u_run3 u_root_east_buffer
} {
    if {$sender in $copies} {
        set stream [concat [block_pins $sender inner_entry*] [block_pins $sender inner_valid] [block_pins $sender inner_end]]
        set data [trace forward $stream {}]
        set ready [trace backward [block_pins $sender inner_ready] {}]
    } else {
        set stream [concat [block_pins $receiver outer_entry*] [block_pins $receiver outer_valid] \
            [block_pins $receiver outer_end]]
        set data [trace backward $stream {}]
        set ready [trace forward [block_pins $receiver outer_ready] {}]
    }
    set segment_bus [expr {$receiver in $copies || $sender ni $copies ? "hop" : "root"}]
    set names [list [list $segment_bus "$sender -> $receiver"] [list $segment_bus "$receiver -> $sender ready"]]
    bus "hop ``$sender`` to ``$receiver``" "[llength $stream] and ready" [list $data $ready] [list segments $names] \
        [lsearch -all -inline [list $sender $receiver] u_run*]
}

# Trace the output from the block builder to the east port
set output_stations {u_east_station u_output_station}
set output_ports [concat [ports out_tdata*] [ports out_tlast] [ports out_tuser*] [ports out_tvalid]]
set output [trace backward $output_ports $output_stations]
bus "output" [llength $output_ports] [list $output] \
    {segments {{output "u_block_builder -> u_output_station"} {output "u_output_station -> u_east_station"}
        {output "u_east_station -> out ports"}}} {}
bus "``out_tready``" 1 [list [trace forward [ports out_tready] {}]] \
    {segments {{output "out_tready -> u_east_station"}}} {}

# Trace the control ring
set ring_in [concat [ports ring_in_data*] [ports ring_in_frame]]
bus "ring in" [llength $ring_in] [list [trace forward $ring_in {}]] \
    {segments {{ring "ring_in ports -> u_ring_node"}}} {}
set ring_out [concat [ports ring_out_data*] [ports ring_out_frame]]
bus "ring out" [llength $ring_out] [list [trace backward $ring_out {}]] \
    {segments {{ring "u_ring_node -> ring_out ports"}}} {}

# Trace job start, run enable and status at the partitions
set control {}
set status {}
foreach copy $copies {
    lappend control [trace backward [concat [block_pins $copy job_start] [block_pins $copy run_enable]] {}]
    lappend status [trace forward [block_pins $copy stat_*] {}]
}
bus "job start and run enable" "2 at each partition" $control [list pins [list $copies {job_start run_enable}]] $copies
bus "status" "[llength [block_pins u_run0 stat_*]] at each partition" $status [list pins [list $copies {stat_*}]] $copies

# Trace scan enable and the scan chains
bus "``scan_en``" 1 [list [trace forward [ports scan_en] {}]] [list pins [list $copies scan_en]] $copies
foreach bterm [ports scan_in*] {
    regexp {\[([0-9]+)\]} [$bterm getName] -> index
    set chain [scan_chain $index]
    set xs [lmap flop [dict get $chain flops] {
        set box [$flop getBBox]
        microns [expr {([$box xMin] + [$box xMax]) / 2}]
    }]
    set through [lmap item [dict get $chain blocks] {lindex $item 0}]
    set chain_pins [lsort -unique [lmap item [dict get $chain blocks] {
        list "scan_in\[[lindex $item 2]\]" "scan_out\[[lindex $item 2]\]"}]]
    set description [format "%d top flops at x %.1f to %.1f um" [llength $xs] \
        [expr {[llength $xs] ? [tcl::mathfunc::min {*}$xs] : 0}] [expr {[llength $xs] ? [tcl::mathfunc::max {*}$xs] : 0}]]
    if {[llength [dict get $chain blocks]]} {
        append description ", then [join [lmap item [dict get $chain blocks] {expr {"``[lindex $item 0]`` [lrange $item 1 end]"}}] {, }]"
    }
    bus "scan chain $index" 1 [list [dict create nets [dict get $chain nets] stations {} ends {} pins {} ports {}]] \
        [list pins [list $through [concat {*}$chain_pins]]] $through
    lset ::rows end 3 $description
}

# Trace the resets
bus "``core_rst_n``" 1 [list [trace forward [ports core_rst_n] {}]] none {}
bus "``ring_rst_n``" 1 [list [trace forward [ports ring_rst_n] {}]] none {}
set resets {}
foreach copy $copies {
    lappend resets [trace backward [block_pins $copy rst_n] {}]
}
bus "partition resets" "1 at each partition" $resets [list pins [list $copies rst_n]] $copies

# Write the table
proc cell {text first} {
    return [expr {$first ? "   * - $text" : "     - $text"}]
}

file mkdir [file dirname $out_file]
set handle [open $out_file w]
set run [setting BUS_PLAN_RUN]
set sources [string map [list "[pwd]/" ""] "$odb_file and the flat timing in $flat_dir"]
puts $handle ".. Generated by scripts/bus_plan.tcl from $sources ($mode mode[expr {$run eq "" ? "" : ", run $run"}])"
puts $handle ""
puts $handle "Bus plan"
puts $handle "========"
puts $handle ""
puts $handle "Each row is one top-level bus of ``nancy_cmu``. The buses are found by walking the netlist of the\
    database from their ports or partition pins through buffers and logic to the first registers, and on through\
    the registers of the station units, which are listed with their number and x range. $length_note"
if {$length_source eq "routed"} {
    puts $handle ""
    puts $handle "Wire over partitions counts every routed segment inside a partition outline, the short stubs at the\
        partition's own pins included."
}
puts $handle ""
puts $handle "Slack is the worst slack of the bus's segments in the flat timing of both levels, in ps. For the job\
    start, status, scan and partition reset rows it is the worst slack through the partition pins, and the two reset\
    ports have no segment in the flat timing. A feedthrough is a fanout end of a partition input that lies outside\
    the partition with no register between, counted in every copy that the bus reaches. The lengths of the scan\
    chains include the flops' output nets, which also carry their functional loads."
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
set first 1
foreach text {bus width "layers (um)" stations feedthroughs "length (um)" "SS setup" "SS hold" "FF setup" "FF hold"} {
    puts $handle [cell $text $first]
    set first 0
}
foreach row $rows {
    set first 1
    foreach text $row {
        puts $handle [cell $text $first]
        set first 0
    }
}
puts $handle ""
puts $handle "Latencies"
puts $handle "---------"
puts $handle ""
puts $handle "Measured by scripts/latency.py in simulation of [join [lmap path $latency_source {string map [list "[pwd]/" ""] $path}] { and }],\
    in cycles of ``core_clk``. A fill beat counts from its acceptance at the west port to the write of the addressed\
    partition's SRAM, and an output beat from the block builder's output register to the east port register."
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
set first 1
foreach text {path beats lowest highest limit result} {
    puts $handle [cell $text $first]
    set first 0
}
foreach row $latencies {
    set first 1
    foreach text $row {
        puts $handle [cell $text $first]
        set first 0
    }
}
puts $handle ""
puts $handle "Walk ends"
puts $handle "---------"
puts $handle ""
puts $handle "The walk of each bus stopped at these units (registers counted), tie cells and clock gates, beside the\
    partition pins and ports. Reset pipeline registers are left out."
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
set first 1
foreach text {bus nets "partition pins" "other ends"} {
    puts $handle [cell $text $first]
    set first 0
}
foreach detail $details {
    lassign $detail name nets pins ends
    puts $handle [cell $name 1]
    puts $handle [cell $nets 0]
    puts $handle [cell $pins 0]
    puts $handle [cell [expr {$ends eq "" ? "none" : $ends}] 0]
}
close $handle
if {$unrouted_nets && $length_source ne "none"} {
    puts "bus_plan: NOTE: $unrouted_nets bus nets have no [expr {$length_source eq "routed" ? "wire" : "guides"}], so their buses are\
        marked not routed or partial"
}
progress "wrote [llength $rows] buses to $out_file"
