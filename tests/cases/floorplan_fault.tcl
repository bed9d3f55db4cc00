# Deliberate floorplan faults for the floorplan check

# usage: openroad -exit -no_init tests/cases/floorplan_fault.tcl with CHECK_ODB set
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Turn the first SRAM of the outer column to R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        puts "turned [$inst getName] to R0"
        break
    }
}

# Move inner_valid off the height of outer_valid
set pin [lindex [[$block findBTerm inner_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {4 * [$layer getPitch]}]
set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
puts "moved inner_valid up by [expr {$shift / 1000.0}] um"

# Cut chain 2 at its hundredth flop
set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set step 0} {$step < 100} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop [$iterm getInst]
            break
        }
    }
    set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
puts "cut SI of [$flop getName] on chain 2"

write_db $::env(CHECK_ODB)
