# run_reader scan chains

source $::env(FLOW_LIB)/scan_stitch.tcl

# Find the flops, all on core_clk
set domains [scan_flops_by_clock]
if {[dict keys $domains] ne "core_clk"} {
    error "scan: flops on clocks [dict keys $domains], expected core_clk alone"
}
set flops [dict get $domains core_clk]

# Reserve the flop nearest each scan_out pin as its chain's last
# That flop drives the port through the port's buffer, and in functional mode
# the path must meet the partition's output budget like any other port.
set block [ord::get_db_block]
set ends {}
for {set chain 0} {$chain < 4} {incr chain} {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest [lindex [lsort -real -index 1 [lmap flop $flops {
        list $flop [expr {hypot([lindex $flop 1] - $pin_x, [lindex $flop 2] - $pin_y)}]
    }]] 0 0]
    lappend ends $nearest
    set flops [lsearch -all -inline -not -exact $flops $nearest]
}

# Cut the partition into four strips, one chain each
# Each chain climbs its strip from the scan pins on the south edge in rows of
# 5 um, so consecutive flops sit one or two rows apart.
# Within a strip the chain takes the flops of one clock gate at a time and
# turns back at each change of gate. The gates' branches of the tree arrive
# tens of ps apart, and every hop between two of them needed hold buffers.
# A gate's flops in the channel and east of the inner SRAM column hang on
# separate branches, which r08 left 140 ps apart, so the chain takes each side
# of a gate as a group of its own.
set channel_x1 [tcl::mathfunc::max {*}[lmap inst [block_instances] {microns [[$inst getBBox] xMin]}]]
set strips [split_even [lsort -real -index 1 $flops] 4]
set chain 0
foreach strip $strips {
    set gates [dict create]
    foreach flop $strip {
        set side [expr {[lindex $flop 1] < $channel_x1 ? "west" : "east"}]
        dict lappend gates "[[[[lindex $flop 0] findITerm CLK] getNet] getName] $side" $flop
    }
    set elements {}
    set direction increasing
    foreach gate [lsort [dict keys $gates]] {
        lappend elements {*}[snake [dict get $gates $gate] y $direction 5.0]
        set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    lappend elements [lindex $ends $chain]
    stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
    incr chain
}

buffer_scan_inputs
remove_idle_ties
check_all_stitched

# Buffer scan_en by region
distribute_scan_enable 24
