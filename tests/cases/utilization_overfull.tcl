# Overfull partition for the utilization check

# usage: UTILIZATION_ODB=in.odb UTILIZATION_FAULT_ODB=out.odb openroad -no_init -exit tests/cases/utilization_overfull.tcl
# Adds buffers worth CASE_ADDED_UM2 (default 900 um2, about 4.4 points of the
# partition core) and decap and filler cells, which the check must leave out.
read_db $::env(UTILIZATION_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set added 900.0
if {[info exists ::env(CASE_ADDED_UM2)]} {
    set added $::env(CASE_ADDED_UM2)
}

# Add buffers
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $units / $units}]
set buffers [expr {int(ceil($added / $buffer_area))}]
for {set i 0} {$i < $buffers} {incr i} {
    odb::dbInst_create $block $buffer case_buffer_$i
}
puts "added $buffers BUFx4 cells ([format %.1f [expr {$buffers * $buffer_area}]] um2)"

# Add decaps and fillers
foreach name {DECAPx10_ASAP7_75t_L FILLER_ASAP7_75t_L} {
    set master [$db findMaster $name]
    for {set i 0} {$i < 2000} {incr i} {
        odb::dbInst_create $block $master case_[string tolower [lindex [split $name _] 0]]_$i
    }
    puts "added 2000 $name"
}

write_db $::env(UTILIZATION_FAULT_ODB)
