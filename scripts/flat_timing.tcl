# Flat timing of nancy_cmu

# usage: FLAT_TIMING_MODE=func|shift FLAT_TIMING_CORNER=SS|FF
#        RUN_READER_NETLIST=... NANCY_CMU_NETLIST=... RUN_READER_SPEF=... NANCY_CMU_SPEF=...
#        [FLAT_TIMING_OUT=folder] [FLAT_TIMING_SDC=file] [FLAT_TIMING_PARTITION_SDC=file]
#        sta -no_init -exit scripts/flat_timing.tcl
# FLAT_TIMING_PARASITICS=none and FLAT_TIMING_CLOCKS=ideal are for trial
# netlists only, before the SPEFs and the clock trees exist.

set start [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc progress {message} {
    puts [format "flat_timing %s %s: %s (%d s)" $::mode $::corner $message [expr {[clock seconds] - $::start}]]
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Check the settings
set mode [setting FLAT_TIMING_MODE]
set corner [setting FLAT_TIMING_CORNER]
if {$mode ni {func shift}} {
    fail "FLAT_TIMING_MODE is '$mode', not func or shift"
}
if {$corner ni {SS FF}} {
    fail "FLAT_TIMING_CORNER is '$corner', not SS or FF"
}
set parasitics [setting FLAT_TIMING_PARASITICS spef]
set clocks [setting FLAT_TIMING_CLOCKS propagated]
if {$parasitics ni {spef none}} {
    fail "FLAT_TIMING_PARASITICS is '$parasitics', not spef or none"
}
if {$clocks ni {propagated ideal}} {
    fail "FLAT_TIMING_CLOCKS is '$clocks', not propagated or ideal"
}
set sdc_file [setting FLAT_TIMING_SDC [file join $root constraints nancy_cmu.$mode.sdc]]
set out_dir [file join [setting FLAT_TIMING_OUT [file join $root build checks flat_timing]] ${mode}_$corner]
file mkdir $out_dir

# Check the input files
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set inputs [list RUN_READER_NETLIST NANCY_CMU_NETLIST]
if {$parasitics eq "spef"} {
    lappend inputs RUN_READER_SPEF NANCY_CMU_SPEF
}
foreach variable $inputs {
    set file [setting $variable]
    if {$file eq ""} {
        fail "$variable is not set"
    }
    if {![file readable $file]} {
        fail "$variable: cannot read $file"
    }
}
if {![file readable $sdc_file]} {
    fail "cannot read $sdc_file"
}

# Known Liberty and netlist warnings
# Physical cells such as taps have no Liberty view and link as black boxes,
# which are checked below instead.
suppress_msg 1212 198

# Find the kit's Liberty files for the corner
# The platform lists one file set per flavor, and every flavor is read because
# repair may use SLVT and RVT cells.
proc platform_libraries {corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set variable [dict get {SS WC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T} $corner]
    set handle [open $platform/config.mk]
    set text [regsub -all {\\\n} [read $handle] " "]
    close $handle
    if {![regexp -line "^export\\s+$variable\\s*=\\s*(.+)$" $text -> templates]} {
        fail "$variable is not in $platform/config.mk"
    }
    set files {}
    foreach flavor {L SL R} {
        foreach template $templates {
            lappend files [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $flavor] $template]
        }
    }
    lappend files $platform/lib/NLDM/fakeram7_64x256.lib
    return $files
}

# Read the libraries
foreach file [platform_libraries $corner] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    read_liberty $file
}
progress "read [llength [platform_libraries $corner]] Liberty files"

# Link both levels flat
read_verilog $::env(RUN_READER_NETLIST)
read_verilog $::env(NANCY_CMU_NETLIST)
link_design nancy_cmu
progress "linked nancy_cmu with [sta::network_leaf_instance_count] leaf instances"

# Check that every black box is a physical cell
set black_boxes {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        set cell [get_name [$inst cell]]
        if {![regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $cell]} {
            lappend black_boxes "[get_full_name $inst] ($cell)"
        }
    }
}
if {[llength $black_boxes]} {
    fail "[llength $black_boxes] instances have no Liberty view: [lrange $black_boxes 0 9]"
}

# Find the partition copies
set copies [lsort -dictionary [lmap inst [get_cells -quiet -filter "ref_name == run_reader" *] {get_full_name $inst}]]
if {[llength $copies] != 6} {
    fail "nancy_cmu holds [llength $copies] run_reader copies, not 6: $copies"
}

# Read the parasitics, the partition's once for each copy
if {$parasitics eq "spef"} {
    read_spef $::env(NANCY_CMU_SPEF)
    foreach copy $copies {
        read_spef -path $copy $::env(RUN_READER_SPEF)
    }
    progress "read the parasitics of nancy_cmu and of $copies"
} else {
    progress "NOTE: no parasitics read, for a trial netlist only"
}

# Read the constraints
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
progress "read $sdc_file"

# Derate the SRAMs
# Their Liberty is a typical view only, so they take 10% where the SDC gives
# every other cell and net 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Check the annotation of every loaded net
# A driver that drives nothing, such as an unused scan_in port, needs no
# parasitics and is only listed.
set unannotated {}
set dangling {}
if {$parasitics eq "spef"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set handle [open [file join $out_dir unannotated.txt] w]
    puts $handle $text
    close $handle
    set section ""
    set expected {}
    set names {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section full
            dict set expected full $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set expected partial $count
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            dict lappend names $section $name
        } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
            # A partial driver is followed by its loads that lack parasitics.
        } else {
            fail "report_parasitic_annotation printed a line that is not understood: $line"
        }
    }
    foreach section {full partial} {
        if {![dict exists $expected $section]} {
            fail "report_parasitic_annotation gave no count of $section drivers"
        }
        set listed [expr {[dict exists $names $section] ? [llength [dict get $names $section]] : 0}]
        if {$listed != [dict get $expected $section]} {
            fail "report_parasitic_annotation counts [dict get $expected $section] $section drivers and lists $listed"
        }
    }
    foreach section {full partial} {
        if {![dict exists $names $section]} {
            continue
        }
        # Skip the search for loads only when a whole SPEF is missing. The
        # routed top of r09 has 1,293 loadless drivers, mostly the clock tree's
        # dummy loads (clkload*).
        set many [expr {[llength [dict get $names $section]] > 10000}]
        foreach name [dict get $names $section] {
            set spef [expr {[regexp {^(u_run[0-9]+)/} $name -> copy] && $copy in $copies ? "$copy (run_reader SPEF)" : "nancy_cmu SPEF"}]
            if {!$many && $section eq "full"} {
                set object [get_ports -quiet $name]
                if {$object eq ""} {
                    set object [get_pins -quiet $name]
                }
                if {$object eq ""} {
                    fail "cannot find the unannotated driver $name"
                }
                if {[llength [get_fanout -from $object -flat -pin_levels 1]] <= 1} {
                    lappend dangling $name
                    continue
                }
            }
            dict lappend unannotated $spef "$name ($section)"
        }
    }
    if {[dict size $unannotated]} {
        dict for {spef drivers} $unannotated {
            puts "FAIL: [llength $drivers] drivers of $spef lack parasitics, for example [lrange $drivers 0 4]"
        }
        fail "the SPEFs leave nets unannotated; the list is in [file join $out_dir unannotated.txt]"
    }
    progress "every loaded net annotated ([llength $dangling] drivers without loads: [lrange $dangling 0 9])"
}

# Place each register by partition copy or top unit
proc place_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(u_run[0-9]+)/} $name -> copy] && $copy in $::copies} {
        return $copy
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

set registers {}
foreach inst [all_registers -cells] {
    dict lappend registers [place_of [get_full_name $inst]] $inst
}
set top_registers {}
dict for {place cells} $registers {
    if {$place ni $copies} {
        lappend top_registers {*}$cells
    }
}

# Time the design
set time_scale [sta::time_sta_ui 1.0]
proc ps {seconds} {
    return [expr {$seconds * $::time_scale}]
}
sta::worst_slack_cmd max
progress "timed the design"

# Check that every register has a clock
set unclocked {}
set clock_pins {}
foreach clock [all_clocks] {
    dict set clock_pins [get_name $clock] [all_registers -clock_pins -clock $clock]
}
foreach pin [concat {*}[dict values $clock_pins]] {
    set clocked($pin) 1
}
foreach pin [all_registers -clock_pins] {
    if {![info exists clocked($pin)]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] registers have no clock, for example [lrange $unclocked 0 4]"
}

# Find the worst path of a search
# The result is {slack startpoint endpoint}, or {} when no path is found.
proc worst_path {min_max args} {
    set ends [find_timing_paths {*}$args -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set path [$end path]
    set first [$path start_path]
    set from [expr {$first eq "NULL" ? "-" : [get_full_name [$first pin]]}]
    return [list [ps [$end slack]] [string map {\\ {}} $from] [string map {\\ {}} [get_full_name [$end pin]]]]
}

proc slack_text {result} {
    if {![llength $result]} {
        return "no path"
    }
    return [format "%.1f" [lindex $result 0]]
}

set misses {}
set report {}
proc line {text} {
    lappend ::report $text
}

line "Flat timing of nancy_cmu, $mode mode, $corner corner"
line ""
line "netlists:   $::env(RUN_READER_NETLIST) $::env(NANCY_CMU_NETLIST)"
if {$parasitics eq "spef"} {
    line "parasitics: $::env(NANCY_CMU_SPEF), $::env(RUN_READER_SPEF) on $copies"
} else {
    line "parasitics: none (trial netlist)"
}
line "SDC:        $sdc_file"
line "clocks:     $clocks"
if {[info exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        line "port delays of $clock count from $pin"
    }
}
line ""

# Report each path group
set groups [lsort [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]]
line "Path groups (ps)"
line ""
line [format "%-14s %10s %12s %9s %10s %12s %9s" group "setup WNS" "setup TNS" endpoints "hold WNS" "hold TNS" endpoints]
set endpoints [sta::endpoints]
set worst_pins {}
foreach group $groups {
    set row [format "%-14s" $group]
    foreach min_max {max min} check {setup hold} {
        set worst ""
        set total 0.0
        set failing 0
        foreach pin $endpoints {
            set slack [sta::endpoint_slack $pin $group $min_max]
            if {$slack > 1e20} {
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin $pin
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} {
            append row [format " %10s %12s %9s" - - -]
            continue
        }
        append row [format " %10.1f %12.1f %9d" $worst $total $failing]
        lappend worst_pins $min_max $worst_pin
        if {$failing} {
            set path [worst_path $min_max -to $worst_pin]
            lappend misses [format "%s %s: %d endpoints, worst %.1f ps from %s to %s" $check $group $failing $worst \
                [lindex $path 1] [lindex $path 2]]
        }
    }
    line $row
}
line ""
progress "reported [llength $groups] path groups"

# Write the worst path of each group in full
sta::redirect_file_begin [file join $out_dir paths.rpt]
foreach {min_max pin} $worst_pins {
    report_checks -to $pin -path_delay $min_max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}
sta::redirect_file_end

# Report the worst paths by place
# Every partition port is registered at its pin, so a path that enters or
# leaves a copy crosses one of its pins.
line "Worst paths by place (ps)"
line ""
line [format "%-20s %9s %9s  %s" paths setup hold "worst setup path"]
set searches {}
foreach copy $copies {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $copy/*] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_full_name $pin] ne "$copy/core_clk"} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
        }
    }
    set own [dict get $registers $copy]
    lappend searches "inside $copy" [list -from $own -to $own]
    lappend searches "into $copy" [list -through $inputs]
    lappend searches "out of $copy" [list -through $outputs]
}
set top_from [concat $top_registers [all_inputs -no_clocks]]
set top_to [concat $top_registers [all_outputs]]
lappend searches "top and its ports" [list -from $top_from -to $top_to]
foreach {label search} $searches {
    set setup [worst_path max {*}$search]
    set hold [worst_path min {*}$search]
    set where [expr {[llength $setup] ? "[lindex $setup 1] -> [lindex $setup 2]" : ""}]
    line [format "%-20s %9s %9s  %s" $label [slack_text $setup] [slack_text $hold] $where]
}
line ""
progress "reported the worst paths by place"

# Measure the clock latency at every register
# The late arrival of the rising edge is taken, with the SRAMs apart from the
# flip-flops of their copy. An ideal clock has no tree to measure.
if {$clocks eq "ideal"} {
    line "Clock latency: not measured, because the clocks are ideal"
    line ""
} else {
    line "Clock latency at the registers (ps, late, rising edge)"
    line ""
    line [format "%-10s %-12s %9s %8s %8s %8s %8s %10s" clock place registers min mean max spread "mean - top"]
    foreach clock [dict keys $clock_pins] {
        set latency {}
        foreach pin [dict get $clock_pins $clock] {
            set place [place_of [get_full_name [$pin instance]]]
            if {$place ni $copies} {
                set place top
            }
            if {[string match fakeram* [get_name [[$pin instance] cell]]]} {
                append place " SRAM"
            }
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL"} {
                fail "$clock reaches [get_full_name $pin] with no arrival"
            }
            dict lappend latency $place [ps [$path arrival]]
        }
        if {![dict exists $latency top]} {
            fail "$clock reaches no register of the top"
        }
        set top_values [dict get $latency top]
        set top_mean [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}]
        set all {}
        foreach place [lsort -dictionary [dict keys $latency]] {
            set values [dict get $latency $place]
            lappend all {*}$values
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            line [format "%-10s %-12s %9d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock $place [llength $values] \
                $low $mean $high [expr {$high - $low}] [expr {$mean - $top_mean}]]
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        line [format "%-10s %-12s %9d %8.1f %8s %8.1f %8.1f" $clock all [llength $all] $low "" $high [expr {$high - $low}]]
    }
    line ""
    sta::redirect_file_begin [file join $out_dir clock_skew.rpt]
    report_clock_latency -digits 1
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    sta::redirect_file_end
    progress "measured the clock latency"
}

# Find the objects of the buses
proc unit_registers {unit} {
    if {![dict exists $::registers $unit]} {
        fail "no register of the top lies in $unit"
    }
    return [dict get $::registers $unit]
}

proc checked_pins {patterns} {
    set pins [get_pins -quiet $patterns]
    if {![llength $pins]} {
        fail "no pin matches $patterns"
    }
    return $pins
}

proc checked_ports {patterns} {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        fail "no port matches $patterns"
    }
    return $ports
}

# Find the one place that a partition pin talks to
proc neighbour {direction pins} {
    if {$direction eq "after"} {
        set found [get_fanout -from $pins -endpoints_only -flat]
    } else {
        set found [get_fanin -to $pins -startpoints_only -flat]
    }
    set places [lsort -unique [lmap pin $found {place_of [get_full_name $pin]}]]
    if {[llength $places] != 1} {
        fail "[get_full_name [lindex $pins 0]] reaches [llength $places] places ($places), not one"
    }
    return [lindex $places 0]
}

# List the segments: bus, name, search
set segments {}
proc segment {bus name args} {
    lappend ::segments $bus $name $args
}

set fill_in [checked_ports {fill_tdata* fill_tid* fill_tlast fill_tvalid}]
set west [unit_registers u_fill_west_station]
set mid [unit_registers u_fill_mid_station]
segment fill "fill ports -> u_fill_west_station" -from $fill_in -to $west
segment fill "u_fill_west_station -> u_fill_mid_station" -from $west -to $mid
foreach copy $copies {
    set station [neighbour before [checked_pins $copy/fill_valid]]
    segment fill "$station -> $copy" -from [unit_registers $station] \
        -through [checked_pins "$copy/fill_data* $copy/fill_last $copy/fill_valid"]
}

foreach copy $copies {
    set station [neighbour after [checked_pins $copy/fill_credit]]
    segment credit "$copy -> $station" -through [checked_pins $copy/fill_credit] -to [unit_registers $station]
}
segment credit "u_fill_mid_station -> u_fill_west_station" -from $mid -to $west
segment credit "u_fill_west_station -> fill_credit, fill_tready" -from $west -to [checked_ports {fill_credit* fill_tready}]

foreach copy $copies {
    set stream [checked_pins "$copy/inner_entry* $copy/inner_valid $copy/inner_end"]
    set receiver [neighbour after [checked_pins $copy/inner_valid]]
    if {$receiver in $copies} {
        segment hop "$copy -> $receiver" -through $stream
        segment hop "$receiver -> $copy ready" -through [checked_pins $receiver/outer_ready]
    } else {
        segment root "$copy -> $receiver" -through $stream -to [unit_registers $receiver]
        segment root "$receiver -> $copy ready" -from [unit_registers $receiver] -through [checked_pins $copy/inner_ready]
    }
    set sender [neighbour before [checked_pins $copy/outer_valid]]
    if {$sender ni $copies} {
        segment hop "$sender -> $copy" -from [unit_registers $sender] \
            -through [checked_pins "$copy/outer_entry* $copy/outer_valid $copy/outer_end"]
        segment hop "$copy -> $sender ready" -through [checked_pins $copy/outer_ready] -to [unit_registers $sender]
    }
}

set east [unit_registers u_east_station]
segment output "u_block_builder -> u_output_station" -from [unit_registers u_block_builder] -to [unit_registers u_output_station]
segment output "u_output_station -> u_east_station" -from [unit_registers u_output_station] -to $east
segment output "u_east_station -> out ports" -from $east -to [checked_ports {out_tdata* out_tkeep* out_tlast out_tuser* out_tvalid}]
segment output "out_tready -> u_east_station" -from [checked_ports out_tready] -to $east

set ring [unit_registers u_ring_node]
segment ring "ring_in ports -> u_ring_node" -from [checked_ports ring_in_*] -to $ring
segment ring "u_ring_node -> ring_out ports" -from $ring -to [checked_ports ring_out_*]

# Report the segments of each bus
set handle [open [file join $out_dir segments.tsv] w]
foreach bus {fill credit hop root output ring} {
    line "Bus $bus (ps)"
    line ""
    line [format "%-48s %9s %9s  %s" segment setup hold "worst setup endpoint"]
    foreach {segment_bus name search} $segments {
        if {$segment_bus ne $bus} {
            continue
        }
        set setup [worst_path max {*}$search]
        set hold [worst_path min {*}$search]
        line [format "%-48s %9s %9s  %s" $name [slack_text $setup] [slack_text $hold] [lindex $setup 2]]
        puts $handle [join [list $mode $corner $bus $name [slack_text $setup] [slack_text $hold] [lindex $setup 2] [lindex $hold 2]] "\t"]
        foreach result [list $setup $hold] check {setup hold} {
            if {![llength $result]} {
                lappend misses "$check $bus $name: no path found"
            } elseif {[lindex $result 0] < 0} {
                lappend misses [format "%s %s %s: %.1f ps at %s" $check $bus $name [lindex $result 0] [lindex $result 2]]
            }
        }
    }
    line ""
}
close $handle
progress "reported [expr {[llength $segments] / 3}] bus segments"

# Write the summary
if {[llength $misses]} {
    line "Misses"
    line ""
    foreach miss $misses {
        line "  $miss"
    }
} else {
    line "No negative slack and no segment without a path."
}
set handle [open [file join $out_dir summary.rpt] w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
progress "reports in $out_dir"

# Measure the partition port budgets
source [file join $root scripts port_budgets.tcl]

if {[llength $misses]} {
    foreach miss $misses {
        puts "FAIL: $miss"
    }
    exit 1
}
if {$parasitics ne "spef" || $clocks ne "propagated"} {
    puts "PASS (trial: parasitics $parasitics, clocks $clocks)"
} else {
    puts "PASS: flat timing of $mode at $corner"
}
