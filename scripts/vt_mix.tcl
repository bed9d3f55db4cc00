# Threshold voltage mix

# usage: VT_MIX_PARTITION=run_reader.v VT_MIX_TOP=nancy_cmu.v [VT_MIX_OUT=folder] openroad -no_init -exit scripts/vt_mix.tcl
# Both inputs are netlists or both are databases (.odb).

# SLVT may take at most this share of the counted cells of each level and of
# the whole design.
set slvt_limit 32.0

set root [file normalize [file join [file dirname [info script]] ..]]
set partitions 6

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Find the inputs and the report folder
foreach variable {VT_MIX_PARTITION VT_MIX_TOP} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    if {![file readable $::env($variable)]} {
        fail "cannot read $::env($variable)"
    }
}
set partition_file $::env(VT_MIX_PARTITION)
set top_file $::env(VT_MIX_TOP)
set out_dir [file join $root build checks vt_mix]
if {[info exists ::env(VT_MIX_OUT)] && $::env(VT_MIX_OUT) ne ""} {
    set out_dir $::env(VT_MIX_OUT)
}
file mkdir $out_dir

# Sort instances by flavor
# Taps, fill and decap cells are physical only, and the SRAMs and partitions
# are macros, so none of them is counted.
proc count_instances {instances} {
    set counts [dict create SLVT 0 LVT 0 RVT 0 taps 0 fill 0 macros 0]
    set unknown {}
    foreach inst $instances {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|FILLCELL|DECAP)} $name]} {
            dict incr counts fill
        } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
            dict incr counts taps
        } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
            dict incr counts [dict get {SL SLVT L LVT R RVT} $flavor]
        } else {
            lappend unknown $name
        }
    }
    if {[llength $unknown]} {
        fail "cells of no known flavor: [lrange [lsort -unique $unknown] 0 19]"
    }
    return $counts
}

# Read both levels
if {[file extension $partition_file] eq ".odb" && [file extension $top_file] eq ".odb"} {
    # Read each database on its own
    foreach level {partition top} file [list $partition_file $top_file] {
        puts "vt_mix: reading $file"
        set db [odb::dbDatabase_create]
        odb::read_db $db $file
        set chip [$db getChip]
        if {$chip eq "NULL"} {
            fail "$file holds no design"
        }
        set block($level) [$chip getBlock]
    }
    if {[$block(partition) getName] ne "run_reader" || [$block(top) getName] ne "nancy_cmu"} {
        fail "the databases hold [$block(partition) getName] and [$block(top) getName], not run_reader and nancy_cmu"
    }
    set placed 0
    foreach inst [$block(top) getInsts] {
        if {[[$inst getMaster] getName] eq "run_reader"} {
            incr placed
        }
    }
    if {$placed != $partitions} {
        fail "nancy_cmu places run_reader $placed times, not $partitions"
    }
    set counts(partition) [count_instances [$block(partition) getInsts]]
    set counts(top) [count_instances [$block(top) getInsts]]
} elseif {[file extension $partition_file] ne ".odb" && [file extension $top_file] ne ".odb"} {
    # Link the netlists flat with the partition inside the top
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $lef/fakeram7_64x256.lef
    # Only LEF is read, because Liberty adds nothing to a count.
    suppress_message ORD 2011
    puts "vt_mix: reading $partition_file"
    read_verilog $partition_file
    puts "vt_mix: reading $top_file"
    read_verilog $top_file
    link_design nancy_cmu
    set copies {}
    set own {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^u_run([0-9]+)/} [$inst getName] -> index]} {
            dict lappend copies $index $inst
        } else {
            lappend own $inst
        }
    }
    if {[lsort -integer [dict keys $copies]] ne {0 1 2 3 4 5}} {
        fail "the linked top holds the partition copies [lsort -integer [dict keys $copies]], not u_run0 to u_run5"
    }
    # Check that every copy counts the same
    dict for {index instances} $copies {
        set copy_counts [count_instances $instances]
        if {$index == 0} {
            set counts(partition) $copy_counts
        } elseif {$copy_counts ne $counts(partition)} {
            fail "u_run$index counts $copy_counts, u_run0 $counts(partition)"
        }
    }
    set counts(top) [count_instances $own]
} else {
    fail "give both levels as netlists or both as databases"
}

# Add up the whole design
set counts(design) {}
foreach key [dict keys $counts(top)] {
    dict set counts(design) $key [expr {[dict get $counts(top) $key] + $partitions * [dict get $counts(partition) $key]}]
}

# Write the table
set lines {}
set failures {}
lappend lines [format "%-24s %8s %16s %16s %16s" level cells SLVT LVT RVT]
foreach level {partition top design} label [list "run_reader" "nancy_cmu (own cells)" "design (run_reader x $partitions)"] {
    set total [expr {[dict get $counts($level) SLVT] + [dict get $counts($level) LVT] + [dict get $counts($level) RVT]}]
    if {$total == 0} {
        fail "$label has no cells to count"
    }
    set row [format "%-24s %8d" $label $total]
    foreach flavor {SLVT LVT RVT} {
        set share($flavor) [expr {100.0 * [dict get $counts($level) $flavor] / $total}]
        append row [format " %8d %6.2f%%" [dict get $counts($level) $flavor] $share($flavor)]
    }
    lappend lines $row
    if {$share(SLVT) > $slvt_limit} {
        lappend failures [format "%s has %.2f%% SLVT cells, above %.0f%%" $label $share(SLVT) $slvt_limit]
    }
}
lappend lines ""
lappend lines "Not counted: taps, fill and decap cells, and macros."
foreach level {partition top} label {run_reader nancy_cmu} {
    lappend lines [format "  %-10s %d taps, %d fill and decap, %d macros" $label \
        [dict get $counts($level) taps] [dict get $counts($level) fill] [dict get $counts($level) macros]]
}
set handle [open [file join $out_dir vt_mix.rpt] w]
puts $handle "Threshold voltage mix of $partition_file and $top_file\n"
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "vt_mix: report in [file join $out_dir vt_mix.rpt]"

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts [format "PASS: SLVT at most %.0f%% in every level and in the design" $slvt_limit]
