# nancy_cmu scan chains

source $::env(FLOW_LIB)/scan_stitch.tcl

# Find the flops of each clock
set domains [scan_flops_by_clock]
if {[lsort [dict keys $domains]] ne {core_clk ring_clk}} {
    error "scan: flops on clocks [dict keys $domains], expected core_clk and ring_clk"
}
set core_flops [set_aside_second_stages [dict get $domains core_clk]]
set ring_flops [set_aside_second_stages [dict get $domains ring_clk]]

# Order a band one clock gate at a time
# The gates' branches of the tree arrive tens of ps apart, and every hop
# between two of them needs hold buffers, so the chain takes all flops of one
# gate before the next. The gates follow their mean x in the walking
# direction, and each gate's flops are walked in rows of 5 um.
proc snake_by_gate {flops direction} {
    set gates [dict create]
    foreach flop $flops {
        dict lappend gates [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
    }
    set order {}
    dict for {gate members} $gates {
        set total 0.0
        foreach flop $members {
            set total [expr {$total + [lindex $flop 1]}]
        }
        lappend order [list $gate [expr {$total / [llength $members]}]]
    }
    set order [lsort -real -index 1 -$direction $order]
    set elements {}
    foreach entry $order {
        lappend elements {*}[snake [dict get $gates [lindex $entry 0]] x $direction 5.0]
    }
    return $elements
}

# Split the core flops at their median x
# Chains 0 to 3 take the western half and u_run0 to u_run2, chains 4 to 7 the
# eastern half and u_run3 to u_run5. Each half is cut into four bands by
# height, and each band is walked outward from the scan pins under the top
# logic, so its last flop sits next to the first partition of the chain.
set halves [split_even [lsort -real -index 1 $core_flops] 2]
set block [ord::get_db_block]
for {set side 0} {$side < 2} {incr side} {
    set bands [split_even [lsort -real -index 2 [lindex $halves $side]] 4]
    set direction [expr {$side == 0 ? "decreasing" : "increasing"}]
    set partitions [expr {$side == 0 ? {u_run0 u_run1 u_run2} : {u_run5 u_run4 u_run3}}]
    for {set band 0} {$band < 4} {incr band} {
        set chain [expr {4 * $side + $band}]
        set elements [restore_second_stages [snake_by_gate [lindex $bands $band] $direction]]
        foreach name $partitions {
            lappend elements [list partition [$block findInst $name] "scan_in\[$band\]" "scan_out\[$band\]"]
        }
        stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
    }
}

# Chain the ring_clk flops alone
set elements [restore_second_stages [snake $ring_flops x increasing 5.0]]
stitch_chain "scan_in\[8\]" "scan_out\[8\]" $elements

buffer_scan_inputs

remove_idle_ties
check_all_stitched
if {[dict size $::second_stages] > 0} {
    error "scan: synchronizer stages left out of the chains: [dict keys $::second_stages]"
}

# Buffer scan_en by region
distribute_scan_enable 24
