# Scan flop replacement

# Replace every plain flop by the scan flop of the same drive
# Yosys maps the registers to DFFHQNx1 to x3. SDFHx1 to x3 have the same CLK,
# D and QN pins, so the new instance takes the old one's name, place and nets,
# and the functional netlist stays as it was. The reset synchronizers
# (DFFASRHQNx1) have no scan twin and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "scan_replace: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr replaced
}

# Stop on any flop that still has no scan twin
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] && ![string match DFFASRHQNx1* $master_name]} {
        error "scan_replace: [$inst getName] ($master_name) has no scan twin"
    }
}

puts "scan_replace: $replaced flops replaced by scan flops"
