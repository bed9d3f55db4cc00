# Partition port budgets

# usage: sourced by scripts/flat_timing.tcl, which measures every run_reader pin
#        of its mode and corner into MODE_CORNER/port_pins.tsv
#        [PORT_BUDGETS_STEP=ps] tclsh scripts/port_budgets.tcl FLAT_TIMING_FOLDER [MODE ...]
#        joins SS setup and FF hold into one table per copy, the pins outside
#        the partition's budget, and one SDC for each distinct budget

namespace eval port_budgets {
    variable generator scripts/port_budgets.tcl

    # Name the port groups of run_reader
    variable groups {
        north {label "Fill and control, north edge" patterns {rst_n fill_data fill_last fill_valid fill_credit job_start run_enable stat_*}}
        outer {label "Outer stream" patterns {outer_*}}
        inner {label "Inner stream" patterns {inner_*}}
        scan  {label "Scan, south edge" patterns {scan_*}}
    }
}

proc port_budgets::fail {message} {
    puts "FAIL: port_budgets: $message"
    exit 1
}

proc port_budgets::group_of {port} {
    variable groups
    set base [regsub {\[[0-9]+\]$} $port ""]
    set found {}
    dict for {group settings} $groups {
        foreach pattern [dict get $settings patterns] {
            if {[string match $pattern $base]} {
                lappend found $group
                break
            }
        }
    }
    if {[llength $found] != 1} {
        fail "port $port falls in [llength $found] port groups ($found), not one"
    }
    return [lindex $found 0]
}

# Read the partition's SDC without a design
# The file is run in a separate interpreter whose SDC commands only record
# their arguments, so its own arithmetic (period, share) is used as written.
# A command that is not known here stops the script instead of being skipped.
proc port_budgets::read_partition_sdc {file} {
    if {![file readable $file]} {
        fail "cannot read the partition SDC $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle

    set sdc [interp create]
    $sdc eval {
        set ::record {clocks {} uncertainty {} delays {} constants {} sourced {}}

        proc objects {kind arguments} {
            return [list $kind [lindex [lsearch -all -inline -not -glob $arguments -*] end]]
        }
        proc get_ports {args} { objects ports $args }
        proc get_clocks {args} { objects clocks $args }
        proc get_lib_cells {args} { objects lib_cells $args }
        proc all_inputs {args} { list all_inputs [expr {"-no_clocks" in $args}] }
        proc all_outputs {args} { list all_outputs 0 }
        proc all_clocks {args} { list clocks * }
        proc source {file} { dict lappend ::record sourced $file }
        proc at_mean_arrival {clock} { list -clock $clock -reference_pin MEAN_ARRIVAL }

        proc create_clock {args} {
            set name ""
            set period ""
            for {set index 0} {$index < [llength $args]} {incr index} {
                switch -- [lindex $args $index] {
                    -name { set name [lindex $args [incr index]] }
                    -period { set period [lindex $args [incr index]] }
                    -waveform { incr index }
                    -add {}
                    default { set target [lindex $args $index] }
                }
            }
            if {$name eq ""} {
                set name [lindex $target 1]
            }
            dict set ::record clocks $name [dict create period $period ports [lindex $target 1]]
        }

        proc set_clock_uncertainty {args} {
            set sides {setup hold}
            if {"-setup" in $args} { set sides setup }
            if {"-hold" in $args} { set sides hold }
            set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
            foreach side $sides {
                dict set ::record uncertainty $side $value
            }
        }

        proc set_case_analysis {value target} {
            dict lappend ::record constants [list $value $target]
        }

        proc port_delay {direction arguments} {
            set clock ""
            set reference ""
            set sides {}
            set add 0
            set values {}
            for {set index 0} {$index < [llength $arguments]} {incr index} {
                set word [lindex $arguments $index]
                switch -- $word {
                    -clock { set clock [lindex $arguments [incr index]] }
                    -reference_pin { set reference [lindex $arguments [incr index]] }
                    -max { lappend sides max }
                    -min { lappend sides min }
                    -add_delay { set add 1 }
                    -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {
                        error "set_${direction}_delay $word is not handled by the port budgets"
                    }
                    default { lappend values $word }
                }
            }
            if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
                error "set_${direction}_delay needs one delay and one object list, got '$arguments'"
            }
            if {![llength $sides]} {
                set sides {max min}
            }
            dict lappend ::record delays [dict create direction $direction clock $clock reference $reference \
                sides $sides add $add value [lindex $values 0] target [lindex $values 1]]
        }
        proc set_input_delay {args} { port_delay input $args }
        proc set_output_delay {args} { port_delay output $args }

        foreach command {set_driving_cell set_load set_timing_derate set_propagated_clock set_max_transition
                         set_max_fanout set_max_capacitance set_input_transition set_false_path set_clock_latency} {
            proc $command {args} {}
        }
        rename unknown {}
        proc unknown {args} { error "command '[lindex $args 0]' is not known to the port budgets" }
    }

    if {[catch {$sdc eval $text} message]} {
        interp delete $sdc
        fail "cannot read $file: $message"
    }
    set record [$sdc eval {set ::record}]
    interp delete $sdc

    if {[dict size [dict get $record clocks]] != 1} {
        fail "$file defines [dict size [dict get $record clocks]] clocks, not one"
    }
    if {![llength [dict get $record delays]]} {
        fail "$file sets no port delays"
    }
    foreach side {setup hold} {
        if {![dict exists $record uncertainty $side]} {
            fail "$file gives no $side uncertainty"
        }
    }
    return $record
}

# Find the partition SDC's delay on one port
# The last matching command wins, and -add_delay keeps the worse value.
proc port_budgets::sdc_delay {record port direction side} {
    set base [regsub {\[[0-9]+\]$} $port ""]
    set clock_ports {}
    dict for {clock settings} [dict get $record clocks] {
        lappend clock_ports {*}[dict get $settings ports]
    }
    set found ""
    foreach delay [dict get $record delays] {
        if {[dict get $delay direction] ne $direction || $side ni [dict get $delay sides]} {
            continue
        }
        lassign [dict get $delay target] kind patterns
        switch -- $kind {
            ports {
                set matched 0
                foreach pattern $patterns {
                    if {[string match $pattern $port] || [string match $pattern $base]} {
                        set matched 1
                    }
                }
            }
            all_inputs {
                set matched [expr {$direction eq "input" && !($patterns && $base in $clock_ports)}]
            }
            all_outputs {
                set matched [expr {$direction eq "output"}]
            }
            default {
                fail "set_${direction}_delay on $kind objects is not handled"
            }
        }
        if {!$matched} {
            continue
        }
        set value [dict get $delay value]
        if {$found ne "" && [dict get $delay add]} {
            set value [expr {$side eq "max" ? max($found, $value) : min($found, $value)}]
        }
        set found $value
    }
    return $found
}

proc port_budgets::constant_of {record port} {
    set base [regsub {\[[0-9]+\]$} $port ""]
    foreach item [dict get $record constants] {
        lassign $item value target
        foreach pattern [lindex $target 1] {
            if {[string match $pattern $port] || [string match $pattern $base]} {
                return $value
            }
        }
    }
    return ""
}

proc port_budgets::read_table {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set handle [open $file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set inputs ""
    set reference ""
    set header {}
    set rows {}
    foreach line $lines {
        if {[regexp {^# inputs: (.*)$} $line -> text]} {
            set inputs $text
            continue
        }
        if {[regexp {^# reference: (mean|edge) (\S+) ?(.*)$} $line -> counted clock sourced]} {
            set reference [list $counted $clock $sourced]
            continue
        }
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line "\t"]
        if {![llength $header]} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} {
            fail "unreadable line in $file: $line"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    if {![llength $rows]} {
        fail "$file holds no pins"
    }
    if {$inputs eq "" || $reference eq ""} {
        fail "$file has no inputs or reference line"
    }
    return [list $inputs $reference $rows]
}

# Measure every pin of every copy in the flat session
proc port_budgets::measure {} {
    variable generator
    set mode $::mode
    set corner $::corner
    set partition_sdc [::setting FLAT_TIMING_PARTITION_SDC [file join $::root constraints run_reader.$mode.sdc]]
    set record [read_partition_sdc $partition_sdc]
    set clock [lindex [dict keys [dict get $record clocks]] 0]
    set period [dict get $record clocks $clock period]
    set setup_uncertainty [dict get $record uncertainty setup]
    set hold_uncertainty [dict get $record uncertainty hold]
    set references [lsort -unique [lmap delay [dict get $record delays] {dict get $delay reference}]]
    ::progress "port budgets: read $partition_sdc ($clock $period ps, delays from [join $references {, }])"

    # Check the partition's clock against the flat session's
    set flat_clock [get_clocks -quiet $clock]
    if {$flat_clock eq ""} {
        fail "the flat session has no clock $clock"
    }
    set flat_period [get_property $flat_clock period]
    if {abs($flat_period - $period) > 0.01} {
        fail "$partition_sdc gives $clock a period of $period, the flat session $flat_period"
    }
    if {$references eq "MEAN_ARRIVAL"} {
        set counted "mean"
    } elseif {$references eq ""} {
        set counted "edge"
    } else {
        fail "$partition_sdc counts its port delays from more than one reference: $references"
    }
    set sourced [dict get $record sourced]

    # Take each copy's mean register clock arrival, SRAMs aside
    # With ideal clocks every check sees the clock at its edge, although the
    # vertices of the unbuilt tree carry arrivals of several nanoseconds, so
    # the reference is then 0.
    sta::find_requireds
    set clock_pins [dict get $::clock_pins $clock]
    foreach copy $::copies {
        set late($copy) {}
        set early($copy) {}
    }
    foreach pin $clock_pins {
        set instance [$pin instance]
        set place [::place_of [get_full_name $instance]]
        if {$place ni $::copies || [string match fakeram* [get_name [$instance cell]]]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        foreach side {max min} list {late early} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL"} {
                fail "$clock reaches [get_full_name $pin] with no arrival"
            }
            lappend ${list}($place) [::ps [$path arrival]]
        }
    }
    foreach copy $::copies {
        if {![llength $late($copy)]} {
            fail "$clock reaches no register of $copy"
        }
        if {$counted eq "mean" && $::clocks eq "propagated"} {
            set reference($copy,max) [expr {[tcl::mathop::+ {*}$late($copy)] / [llength $late($copy)]}]
            set reference($copy,min) [expr {[tcl::mathop::+ {*}$early($copy)] / [llength $early($copy)]}]
        } else {
            set reference($copy,max) 0.0
            set reference($copy,min) 0.0
        }
    }

    # Measure each pin at its first and last cell inside the copy
    # The whole net at the boundary counts to the top's share.
    set handle [open [file join $::out_dir port_pins.tsv] w]
    puts $handle "# Generated by $generator in the flat timing session, $mode mode, $corner corner"
    set parasitics [expr {$::parasitics eq "spef" ? "$::env(NANCY_CMU_SPEF) $::env(RUN_READER_SPEF)" : "none"}]
    puts $handle "# inputs: netlists $::env(RUN_READER_NETLIST) $::env(NANCY_CMU_NETLIST); parasitics $parasitics;\
        clocks $::clocks; top SDC $::sdc_file; partition SDC $partition_sdc"
    puts $handle "# reference: $counted $clock $sourced"
    puts $handle [join {copy group pin direction side reference time outside budget margin slack state} "\t"]
    set feedthroughs {}
    set counts {}
    foreach copy $::copies {
        set inputs {}
        foreach pin [get_pins $copy/*] {
            set name [string map {\\ {}} [get_full_name $pin]]
            set port [string range $name [string length $copy/] end]
            set direction [get_property $pin direction]
            if {$direction ni {input output}} {
                fail "$name is $direction"
            }
            if {[regsub {\[[0-9]+\]$} $port ""] in [dict get [dict get $record clocks] $clock ports]} {
                continue
            }
            set group [group_of $port]
            if {$direction eq "input"} {
                lappend inputs $pin
                set leaves [lsearch -all -inline -glob [lmap leaf [get_fanout -from $pin -flat -pin_levels 1] {
                    expr {[$leaf is_load] ? $leaf : ""}}] ?*]
            } else {
                set leaves [lsearch -all -inline -glob [lmap leaf [get_fanin -to $pin -flat -pin_levels 1] {
                    expr {[$leaf is_driver] ? $leaf : ""}}] ?*]
            }
            set leaves [lmap leaf $leaves {expr {[string match $copy/* [get_full_name $leaf]] ? $leaf : [continue]}}]
            set constant [constant_of $record $port]

            foreach side {max min} {
                set budget [sdc_delay $record $port $direction $side]
                if {$budget eq ""} {
                    fail "$partition_sdc sets no $side $direction delay on $port"
                }
                set time ""
                set slack ""
                foreach leaf $leaves {
                    set vertex [lindex [$leaf vertices] 0]
                    set path [sta::vertex_worst_slack_path $vertex $side]
                    if {$path ne "NULL" && abs([$path slack]) < 1e20} {
                        set value [::ps [$path slack]]
                        if {$slack eq "" || $value < $slack} {
                            set slack $value
                        }
                    }
                    if {$direction eq "input"} {
                        set path [sta::vertex_worst_arrival_path $vertex $side]
                        if {$path eq "NULL" || abs([$path arrival]) > 1e20} {
                            continue
                        }
                        set value [::ps [$path arrival]]
                        if {$time eq "" || ($side eq "max" ? $value > $time : $value < $time)} {
                            set time $value
                        }
                    } elseif {$path ne "NULL" && abs([$path required]) < 1e20 && abs([$path slack]) < 1e20} {
                        set value [::ps [$path required]]
                        if {$time eq "" || ($side eq "max" ? $value < $time : $value > $time)} {
                            set time $value
                        }
                    }
                }

                set outside ""
                set margin ""
                set base_reference $reference($copy,$side)
                if {$constant ne ""} {
                    set state "constant $constant in the partition SDC"
                } elseif {![llength $leaves]} {
                    set state "no cell inside"
                } elseif {$time eq ""} {
                    set state "no path"
                } else {
                    if {$direction eq "input"} {
                        set outside [expr {$time - $base_reference}]
                    } elseif {$side eq "max"} {
                        set outside [expr {$period + $base_reference - $setup_uncertainty - $time}]
                    } else {
                        set outside [expr {$base_reference + $hold_uncertainty - $time}]
                    }
                    set margin [expr {$side eq "max" ? $budget - $outside : $outside - $budget}]
                    set state [expr {$margin >= 0 ? "fits" : "outside the budget"}]
                }
                dict incr counts $state
                set row [list $copy $group $port $direction $side [format %.1f $base_reference]]
                foreach value [list $time $outside $budget $margin $slack] {
                    lappend row [expr {$value eq "" ? "-" : [format %.1f $value]}]
                }
                lappend row $state
                puts $handle [join $row "\t"]
            }
        }

        # Check that no input reaches past the copy without a register
        set outside_ends {}
        foreach end [get_fanout -from $inputs -flat -endpoints_only] {
            if {![string match $copy/* [get_full_name $end]]} {
                lappend outside_ends [get_full_name $end]
            }
        }
        lappend feedthroughs [list $copy [llength $inputs] [llength $outside_ends] [lrange $outside_ends 0 4]]
        ::progress "port budgets: measured $copy"
    }
    close $handle

    set handle [open [file join $::out_dir feedthroughs.tsv] w]
    puts $handle "# Generated by $generator in the flat timing session, $mode mode, $corner corner"
    puts $handle [join {copy inputs outside_ends examples} "\t"]
    foreach item $feedthroughs {
        puts $handle [join $item "\t"]
    }
    close $handle

    set summary [join [lmap {state count} $counts {format "%d %s" $count $state}] ", "]
    ::progress "port budgets: [llength $::copies] copies measured ($summary) in [file join $::out_dir port_pins.tsv]"
    foreach item $feedthroughs {
        lassign $item copy inputs ends examples
        if {$ends} {
            ::progress "port budgets: $ends fanout ends of $copy's inputs lie outside it with no register between,\
                for example $examples"
        }
    }
}

# Join the corners and write the tables and SDC
proc port_budgets::write_mode {folder mode} {
    variable generator
    variable groups
    lassign [read_table [file join $folder ${mode}_SS port_pins.tsv]] inputs_ss reference rows_ss
    lassign [read_table [file join $folder ${mode}_FF port_pins.tsv]] inputs_ff reference_ff rows_ff
    if {$reference ne $reference_ff} {
        fail "the SS and FF tables of $mode count from different references: $reference and $reference_ff"
    }
    lassign $reference counted clock sourced
    set out [file join $folder port_budgets $mode]
    file mkdir $out
    foreach file [glob -nocomplain -directory $out *.rpt *.sdc] {
        file delete $file
    }

    # Take setup from SS and hold from FF
    set pins {}
    foreach rows [list $rows_ss $rows_ff] side {max min} {
        foreach row $rows {
            if {[dict get $row side] ne $side} {
                continue
            }
            dict set pins [dict get $row copy] [dict get $row pin] $side $row
        }
    }
    set copies [lsort -dictionary [dict keys $pins]]
    if {![llength $copies]} {
        fail "no copy measured in $folder for $mode"
    }

    set misses {}
    set budgets {}
    foreach copy $copies {
        set handle [open [file join $out $copy.rpt] w]
        puts $handle "# Generated by $generator from [file join $folder ${mode}_SS] and [file join $folder ${mode}_FF]"
        puts $handle "Port budgets of $copy, $mode mode (ps)"
        puts $handle ""
        puts $handle "SS: $inputs_ss"
        puts $handle "FF: $inputs_ff"
        puts $handle ""
        puts $handle "Setup is taken at SS and hold at FF. Time is the arrival at the first cell behind an input pin, or the"
        puts $handle "required time at the cell that drives an output pin. Outside is the delay that the partition's SDC"
        if {$counted eq "mean"} {
            puts $handle "would need for the same check, counted from the copy's mean register clock arrival (reference)."
        } else {
            puts $handle "would need for the same check, counted from the clock edge."
        }
        puts $handle ""
        set format "%-20s %-6s %-4s %9s %9s %9s %9s %9s %9s  %-4s %9s %9s %9s %9s %9s %9s  %s"
        puts $handle [format $format pin group dir reference arrival/req outside budget margin slack \
            "" reference arrival/req outside budget margin slack state]
        puts $handle [format $format "" "" "" "SS max" "" "" "" "" "" "" "FF min" "" "" "" "" "" ""]
        foreach pin [lsort -dictionary [dict keys [dict get $pins $copy]]] {
            foreach side {max min} {
                if {![dict exists $pins $copy $pin $side]} {
                    fail "$copy/$pin has no $side row in the [expr {$side eq "max" ? "SS" : "FF"}] table"
                }
            }
            set setup [dict get $pins $copy $pin max]
            set hold [dict get $pins $copy $pin min]
            set group [dict get $setup group]
            set direction [dict get $setup direction]
            set states {}
            foreach row [list $setup $hold] check {setup hold} {
                if {[dict get $row state] eq "outside the budget"} {
                    lappend states "$check outside"
                    lappend misses [format "%-8s %-20s %-6s %-5s outside %9s ps against %s ps" $copy $pin $group $check \
                        [dict get $row outside] [dict get $row budget]]
                } elseif {[dict get $row state] ne "fits"} {
                    lappend states "$check: [dict get $row state]"
                }
                if {[dict get $row outside] ne "-"} {
                    set key [list $group $direction [dict get $row side]]
                    set value [dict get $row outside]
                    if {![dict exists $budgets $copy $key]
                        || ($check eq "setup" ? $value > [dict get $budgets $copy $key] : $value < [dict get $budgets $copy $key])} {
                        dict set budgets $copy $key $value
                    }
                }
                dict set own $group $direction [dict get $row side] [dict get $row budget]
            }
            puts $handle [format $format $pin $group [string range $direction 0 2] \
                [dict get $setup reference] [dict get $setup time] [dict get $setup outside] [dict get $setup budget] \
                [dict get $setup margin] [dict get $setup slack] "" \
                [dict get $hold reference] [dict get $hold time] [dict get $hold outside] [dict get $hold budget] \
                [dict get $hold margin] [dict get $hold slack] [expr {[llength $states] ? [join $states ", "] : "fits"}]]
        }
        close $handle
    }

    # List the pins outside the budget
    set handle [open [file join $out misses.rpt] w]
    puts $handle "# Generated by $generator from [file join $folder ${mode}_SS] and [file join $folder ${mode}_FF]"
    puts $handle "Pins whose top segment does not fit the partition's budget, $mode mode: [llength $misses]"
    puts $handle ""
    foreach miss $misses {
        puts $handle $miss
    }
    close $handle

    # Round each budget against the partition, then group equal budgets
    # A maximum is rounded up and a minimum down, so the partition is timed
    # against a slightly harder context than the one measured.
    set step [expr {[info exists ::env(PORT_BUDGETS_STEP)] ? $::env(PORT_BUDGETS_STEP) : 1}]
    if {![string is integer -strict $step] || $step < 1} {
        fail "PORT_BUDGETS_STEP is '$step', not a whole number of ps"
    }
    set shared {}
    foreach copy $copies {
        set rounded {}
        dict for {group settings} $groups {
            foreach direction {input output} {
                foreach side {max min} {
                    set key [list $group $direction $side]
                    if {![dict exists $own $group $direction $side]} {
                        continue
                    }
                    if {[dict exists $budgets $copy $key]} {
                        set value [dict get $budgets $copy $key]
                        set steps [expr {$side eq "max" ? ceil($value / $step) : floor($value / $step)}]
                        dict set rounded $key [expr {int($steps) * $step}]
                    } else {
                        dict set rounded $key [list kept [dict get $own $group $direction $side]]
                    }
                }
            }
        }
        dict lappend shared $rounded $copy
    }

    set written {}
    dict for {rounded members} $shared {
        set file [file join $out run_reader.$mode.[join $members _].sdc]
        set handle [open $file w]
        puts $handle "# Generated by $generator from the flat timing in $folder, $mode mode"
        puts $handle "# SS: $inputs_ss"
        puts $handle "# FF: $inputs_ff"
        puts $handle "# Port budgets of run_reader as placed at [join $members {, }], in steps of $step ps"
        puts $handle "# Read after the clock definition of the partition's own SDC, in place of its port delays."
        puts $handle ""
        if {$counted eq "mean"} {
            foreach helper $sourced {
                puts $handle "source $helper"
            }
            puts $handle "set outside \[at_mean_arrival $clock\]"
        } else {
            puts $handle "set outside {-clock $clock}"
        }
        dict for {group settings} $groups {
            puts $handle ""
            puts $handle "# [dict get $settings label]"
            foreach direction {input output} {
                set ports [lsort -unique [lmap pin [dict keys [dict get $pins [lindex $members 0]]] {
                    set row [dict get $pins [lindex $members 0] $pin max]
                    expr {[dict get $row group] eq $group && [dict get $row direction] eq $direction
                        ? [regsub {\[[0-9]+\]$} $pin ""] : [continue]}
                }]]
                if {![llength $ports]} {
                    continue
                }
                foreach side {max min} {
                    set value [dict get $rounded [list $group $direction $side]]
                    if {[lindex $value 0] eq "kept"} {
                        puts $handle "# No path reaches these pins in the flat timing, so the partition's own value stands."
                        set value [lindex $value 1]
                    }
                    puts $handle "set_${direction}_delay {*}\$outside -$side $value \[get_ports {$ports}\]"
                }
            }
        }
        close $handle
        lappend written [file tail $file]
    }

    puts "port_budgets: $mode: [llength $copies] tables, [llength $misses] pin checks outside the budget, [llength $written] SDC files in $out"
    foreach file $written {
        puts "    $file"
    }
}

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    if {[llength $::argv] < 1} {
        port_budgets::fail "name the flat timing folder"
    }
    set folder [lindex $::argv 0]
    set modes [lrange $::argv 1 end]
    if {![llength $modes]} {
        set modes func
    }
    if {![file isdirectory $folder]} {
        port_budgets::fail "$folder is not a folder"
    }
    foreach mode $modes {
        port_budgets::write_mode $folder $mode
    }
} else {
    port_budgets::measure
}
