# Floorplan and scan targets of run_reader

# usage: openroad -exit -no_init scripts/check_floorplan.tcl
# with CHECK_ODB (placed run_reader), RUN_READER_CONFIG and NANCY_CMU_CONFIG set

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}
proc pass {message} {
    puts "ok    $message"
}

# Read a make variable from a level's setup file
proc setting {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
        if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*)\$" $line -> value]} {
            return [string trim $value]
        }
    }
    error "check_floorplan: $name is not set in $file"
}

foreach variable {CHECK_ODB RUN_READER_CONFIG NANCY_CMU_CONFIG} {
    if {![info exists ::env($variable)]} {
        error "check_floorplan: $variable is not set"
    }
}
puts "Reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$block getName] ne "run_reader"} {
    error "check_floorplan: the database holds [$block getName], not run_reader"
}

# Measure utilization over the core
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization < 51.0 || $utilization > 57.0} {
    fail [format "utilization %.1f%% is outside 54%% +- 3" $utilization]
} else {
    pass [format "utilization %.1f%% (target 54%%)" $utilization]
}

# Check the SRAM group: four macros, two columns, outer column mirrored
if {[llength $macros] != 4} {
    fail "expected 4 SRAMs, found [llength $macros]"
}
set columns {}
foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 2} {
    fail "the SRAMs stand in [llength $column_x] columns, not 2"
} else {
    foreach x $column_x expected {MY R0} side {outer inner} {
        foreach inst [dict get $columns $x] {
            if {[$inst getOrient] ne $expected} {
                fail "[$inst getName] in the $side column is [$inst getOrient], not $expected"
            }
        }
    }
    pass "SRAM columns at x = [lmap x $column_x {format %.2f [expr {double($x) / $units}]}] um, MY then R0"
}
set group_x0 [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set group_y0 [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set group_x1 [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
if {$group_x0 - [$core xMin] > 2 * $units || $group_y0 - [$core yMin] > 2 * $units} {
    fail "the SRAM group is not in the outer (west) south corner"
} elseif {$group_x1 > ([$core xMin] + [$core xMax]) / 2 + 20 * $units} {
    fail "the SRAM group reaches past the middle of the partition"
} else {
    pass "SRAM group in the outer south corner"
}

# Check the keep-out around each SRAM
set keepout [expr {2 * $units}]
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] - $keepout && [$area yMin] <= [$box yMin] - $keepout
            && [$area xMax] >= [$box xMax] + $keepout && [$area yMax] >= [$box yMax] + $keepout} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "[$inst getName] has no placement blockage 2 um around it"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $keepout + 1 && [$cell xMin] < [$box xMax] + $keepout - 1
            && [$cell yMax] > [$box yMin] - $keepout + 1 && [$cell yMin] < [$box yMax] + $keepout - 1} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells lie inside an SRAM keep-out"
} else {
    pass "SRAM keep-outs of 2 um hold"
}

# Find the edge and layer of each port
proc port_place {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        return {none none 0}
    }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    return [list $edge $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Check the pin sides and layers
set rules {
    core_clk north {M5} rst_n north {M5} fill_* north {M5} job_start north {M5}
    run_enable north {M5} stat_* north {M5}
    outer_* west {M4 M6} inner_* east {M4 M6} scan_* south {M5}
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set matched 0
    foreach {pattern edge layers} $rules {
        if {[string match $pattern $name]} {
            set matched 1
            lassign [port_place $bterm] found_edge found_layer
            if {$found_edge ne $edge || $found_layer ni $layers} {
                if {$misplaced < 10} {
                    fail "$name is on the $found_edge edge on $found_layer, not $edge on $layers"
                }
                incr misplaced
            }
            break
        }
    }
    if {!$matched} {
        fail "$name has no rule for its edge"
    }
    incr counted
}
if {$misplaced == 0} {
    pass "$counted ports on their edges and layers"
}

# Check that each outer pin faces the inner pin of the same bit
set unpaired 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match outer_* $name]} continue
    set partner [$block findBTerm [string map {outer_ inner_} $name]]
    if {$partner eq "NULL"} {
        if {$name ne "outer_ready"} {
            fail "$name has no inner partner"
        }
        set partner [$block findBTerm inner_ready]
    }
    lassign [port_place $bterm] - layer y
    lassign [port_place $partner] - partner_layer partner_y
    if {$y != $partner_y || $layer ne $partner_layer} {
        incr unpaired
    }
}
if {$unpaired} {
    fail "$unpaired outer pins are not level with their inner partners"
} else {
    pass "outer and inner stream pins level, bit by bit"
}

# Check the scan ports against the chain count
set scan_in [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] scan_in*]]
set scan_out [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] scan_out*]]
if {$scan_in != 4 || $scan_out != 4} {
    fail "run_reader has $scan_in scan inputs and $scan_out scan outputs, not 4 chains"
} else {
    pass "4 scan chains declared at the south edge"
}

# Trace each chain from its scan input through SI and QN to its scan output
# Buffers and inverters that repair put on a scan net are followed.
proc next_scan_pin {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend found [list buffer $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set stitched 0
set chain_failures 0
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$end eq "" && $net ne "NULL"} {
        set steps [next_scan_pin $net]
        set flops [lsearch -all -inline -index 0 $steps flop]
        set ports [lsearch -all -inline -index 0 $steps port]
        set buffers [lsearch -all -inline -index 0 $steps buffer]
        if {[llength $flops] + [llength $ports] > 1} {
            set end "a fork at net [$net getName]"
        } elseif {[llength $ports] == 1} {
            set end [lindex $ports 0 1]
        } elseif {[llength $flops] == 1} {
            incr length
            set net [[[lindex $flops 0 1] findITerm QN] getNet]
        } elseif {[llength $buffers] >= 1} {
            set net [[[lindex $buffers 0 1] findITerm Y] getNet]
        } else {
            set end "a dead end at net [$net getName]"
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        incr chain_failures
        fail "chain $chain from scan_in\[$chain\] ends at $end after $length flops"
    } else {
        incr stitched $length
        puts "  chain $chain: $length flops"
    }
}
set scan_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
set plain_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
if {$chain_failures == 0 && ($stitched != $scan_flops || $plain_flops > 0)} {
    fail "the chains hold $stitched of $scan_flops scan flops, and $plain_flops flops are not scan flops"
} elseif {$chain_failures == 0} {
    pass "4 chains stitched through all $scan_flops flops"
}

# Check the routing layers of both levels
foreach {config level top_layer} [list $::env(RUN_READER_CONFIG) run_reader M6 $::env(NANCY_CMU_CONFIG) nancy_cmu M7] {
    set layer [setting $config MAX_ROUTING_LAYER]
    if {$layer ne $top_layer} {
        fail "$level routes up to $layer, not $top_layer"
    } else {
        pass "$level routes up to $layer"
    }
}

# Check the top outline: a strip of about 6:1 holding six partitions
set die_area [setting $::env(NANCY_CMU_CONFIG) DIE_AREA]
lassign $die_area x0 y0 x1 y1
set aspect [expr {($x1 - $x0) / ($y1 - $y0)}]
set partition_width [expr {double([$die dx]) / $units}]
set partition_height [expr {double([$die dy]) / $units}]
set corridors [expr {($y1 - $y0) - $partition_height}]
set strips [expr {($x1 - $x0) - 6 * $partition_width - 5 * 12.0}]
if {$aspect < 5.0 || $aspect > 7.0} {
    fail [format "the top outline is %.1f:1, not about 6:1" $aspect]
} elseif {$corridors < 0 || $strips < 0} {
    fail "six partitions with 12 um channels do not fit the top outline"
} else {
    pass [format "top outline %.1f x %.1f um (%.1f:1), %.1f um of corridors, %.1f um of strips and top logic" \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] $aspect $corridors $strips]
}

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
