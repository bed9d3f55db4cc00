# Placed design checks

source $::env(FLOW_LIB)/flow.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# Count each failure and go on to the next check
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# Record every object query of the SDC that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::original_$command
    proc $command {args} [string map [list @ $command] {
        set result [::original_@ {*}$args]
        set patterns [lindex $args end]
        if {"-of_objects" ni $args && ![string match -* $patterns]} {
            foreach pattern $patterns {
                if {![llength [::original_@ -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                    lappend ::unmatched "@ $pattern"
                }
            }
        }
        return $result
    }]
}

# Record the case analysis, to be lifted below
set ::cases {}
rename set_case_analysis original_set_case_analysis
proc set_case_analysis {value objects} {
    lappend ::cases $objects
    original_set_case_analysis $value $objects
}

# Read the SDC and report the queries that matched nothing
puts "Reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach query $::unmatched {
    fail "the SDC's $query matches nothing"
}

# Check endpoints, clocks, port delays and loops
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every register behind a clock gate unconstrained in shift mode.
# The endpoints are therefore checked with the case analysis lifted, which
# times a superset of the paths of the mode.
foreach objects $::cases {
    unset_case_analysis $objects
}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    fail [lindex $error 0]
    foreach object [lrange $error 1 20] {
        puts "    $object"
    }
}

# Check that macros are fixed, inside the core, on track and apart
set core [$block getCoreArea]
set macros [block_instances]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set off_track [macro_pins_off_track $inst]
    if {[llength $off_track]} {
        fail "$name has [llength $off_track] pins off the routing tracks, [lindex $off_track 0] first"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "$name has orientation [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}
# Check the placement of every cell
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# Check that no pin shares its track with a supply strap
set blocked [pins_on_straps]
if {[llength $blocked]} {
    fail "[llength $blocked] pins sit on the tracks of supply straps, [lindex $blocked 0] first"
}

# Check that every supply pin is on a net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# Check that each supply grid is connected
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
            fail "the grid of [$net getName] is broken: $connected"
        }
    }
}

# Check that no net is named like an instance
# Verilog has one name space for both, so the written netlist would not read.
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    fail "[llength $clashes] nets share the name of an instance, [lindex $clashes 0] first"
}

# Report the result
if {$failures} {
    puts "Checks of [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]: $failures failed"
    exit 1
}
puts "Checks of [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]: all passed"
