# Partition utilization

# usage: UTILIZATION_ODB=run_reader.odb [UTILIZATION_OUT=folder] openroad -no_init -exit scripts/utilization.tcl

# The partition outline is sized for 54% of standard cells, taps and macros
# over the core, and the placed partition must stay within one point of it.
set target 54.0
set tolerance 1.0

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Find the database and the report folder
if {![info exists ::env(UTILIZATION_ODB)] || $::env(UTILIZATION_ODB) eq ""} {
    fail "UTILIZATION_ODB is not set"
}
set odb_file $::env(UTILIZATION_ODB)
if {![file readable $odb_file]} {
    fail "cannot read $odb_file"
}
set out_dir [file join $root build checks utilization]
if {[info exists ::env(UTILIZATION_OUT)] && $::env(UTILIZATION_OUT) ne ""} {
    set out_dir $::env(UTILIZATION_OUT)
}
file mkdir $out_dir

puts "utilization: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "$odb_file holds no block"
}
if {[$block getName] ne "run_reader"} {
    fail "$odb_file holds [$block getName], and the target is the partition's"
}
set units [$block getDbUnitsPerMicron]

# Sort every instance into cells, taps, macros and fill
# Decap cells are CORE SPACER in the ASAP7 LEF, like the fillers. Their names
# are matched too, in case a LEF gives them another class.
set parts {cells taps macros fill}
foreach part $parts {
    set count($part) 0
    set area($part) 0.0
}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        set part macros
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|FILLCELL|DECAP)} $name]} {
        set part fill
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set part taps
    } elseif {[string match CORE* $type]} {
        set part cells
    } else {
        lappend unknown "$name ($type)"
        continue
    }
    incr count($part)
    set area($part) [expr {$area($part) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
if {[llength $unknown]} {
    fail "masters of no known class: [lsort -unique $unknown]"
}
if {$count(cells) == 0} {
    fail "$odb_file holds no standard cells"
}

# Divide by the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} {
    fail "$odb_file has no core area"
}
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]

# Write the report
set lines {}
lappend lines [format "%-14s %8s %12s %8s" part count "area (um2)" "share"]
foreach part {cells taps macros} label {"standard cells" taps macros} {
    lappend lines [format "%-14s %8d %12.1f %7.2f%%" $label $count($part) $area($part) [expr {100.0 * $area($part) / $core_area}]]
}
lappend lines [format "%-14s %8d %12.1f %8s" "fill, decap" $count(fill) $area(fill) "left out"]
lappend lines [format "%-14s %8s %12.1f" "core" "" $core_area]
lappend lines [format "utilization %.2f%% (target %.1f%% +- %.1f)" $utilization $target $tolerance]
set handle [open [file join $out_dir utilization.rpt] w]
puts $handle "Utilization of [$block getName] from $odb_file\n"
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "utilization: report in [file join $out_dir utilization.rpt]"

# Compare with the target
if {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.2f%% is more than %.1f point from %.1f%%" $utilization $tolerance $target]
}
puts [format "PASS: utilization %.2f%% is within %.1f point of %.1f%%" $utilization $tolerance $target]
