# run_reader before the clock tree

source $::env(FLOW_LIB)/flow.tcl

# Take the SRAM clock pins off the tree
# The tree builder would balance them with the registers. clock.tcl hangs them
# on an earlier tap once the tree is built.
set ::sram_clock_net ""
set ::sram_clock_pins {}
foreach inst [block_instances] {
    set iterm [$inst findITerm clk]
    set ::sram_clock_net [[$iterm getNet] getName]
    lappend ::sram_clock_pins [$inst getName]
    $iterm disconnect
}
puts "clock_prepare: [llength $::sram_clock_pins] SRAM clock pins taken off $::sram_clock_net"

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is more than twice M5's, on
# which the tree is routed, and would overbuild the tree.
set_wire_rc -clock -layer M5

# Cluster the sinks within 20 um
# Left to choose, the builder clusters sinks up to 50 um apart, so the leaves
# of one gated branch end up to 50 ps apart and the scan hops between them
# need hold buffers. The flow reads these after this script.
set ::env(CTS_CLUSTER_DIAMETER) 20
set ::env(CTS_CLUSTER_SIZE) 16
