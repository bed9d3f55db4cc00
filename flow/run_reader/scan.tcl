# run_reader scan chains

source $::env(FLOW_LIB)/scan_stitch.tcl

# Find the flops, all on core_clk
set domains [scan_flops_by_clock]
if {[dict keys $domains] ne "core_clk"} {
    error "scan: flops on clocks [dict keys $domains], expected core_clk alone"
}
set flops [dict get $domains core_clk]

# Cut the partition into four strips, one chain each
# Each chain climbs its strip from the scan pins on the south edge in rows of
# 5 um, so consecutive flops sit one or two rows apart.
set strips [split_even [lsort -real -index 1 $flops] 4]
set chain 0
foreach strip $strips {
    stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [snake $strip y increasing 5.0]
    incr chain
}

remove_idle_ties
check_all_stitched
