# Bump feed points of the top grid

# usage: BUMP_ODB=nancy_cmu.odb openroad -no_init -exit scripts/bump_sources.tcl
# Prints the [power] sources of signoff/nancy_cmu.toml: VDD and VSS bumps in a
# checkerboard of BUMP_PITCH_X by two rows. Each bump is centred on the M9
# strap of its net nearest its grid place, and fed at every strap of its net
# under a 16 um pad, at five points along the 16 um that the pad covers.
set pitch_x [expr {[info exists ::env(BUMP_PITCH_X)] ? $::env(BUMP_PITCH_X) : 100.0}]
set pad 16.0

if {![info exists ::env(BUMP_ODB)] || ![file readable $::env(BUMP_ODB)]} {
    puts "FAIL: BUMP_ODB names no readable database"
    exit 1
}
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]

# Collect the M9 straps of each supply net, as x ranges
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL: no net $net_name"
        exit 1
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net_name) [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
        }
    }
    if {[llength $straps($net_name)] == 0} {
        puts "FAIL: $net_name has no M9 straps"
        exit 1
    }
}

# Place the bumps and feed each at the straps under its pad
set rows [list [expr {$height / 4}] [expr {3 * $height / 4}]]
set columns [expr {int(floor($width / $pitch_x))}]
foreach net_name {VDD VSS} {
    set points($net_name) {}
}
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {($column + 0.5) * $width / $columns}]
    foreach y $rows row {0 1} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set centres [lmap strap [lsort -unique $straps($net_name)] {
            expr {([lindex $strap 0] + [lindex $strap 1]) / 2}
        }]
        set nearest [lindex [lsort -real -index 1 [lmap centre $centres {list $centre [expr {abs($centre - $x)}]}]] 0 0]
        set fed 0
        foreach centre $centres {
            if {abs($centre - $nearest) <= $pad / 2} {
                foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
                    lappend points($net_name) [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
                }
                incr fed
            }
        }
        if {$fed == 0} {
            puts "FAIL: no $net_name strap under the bump at $x, $y"
            exit 1
        }
    }
}
foreach net_name {VDD VSS} {
    puts "sources.$net_name = \[[join $points($net_name) {, }]\]"
}
