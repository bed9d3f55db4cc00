# nancy_cmu before the clock tree

source $::env(FLOW_LIB)/flow.tcl

# Take the partition clock pins off the tree
# The tree builder would take them as sinks among the top's registers. They
# hang on a trunk in the north corridor instead, which clock.tcl builds and
# balances against the partitions' own insertion delay.
set ::partition_clock_pins {}
foreach inst [block_instances] {
    [$inst findITerm core_clk] disconnect
    lappend ::partition_clock_pins [$inst getName]
}
puts "clock_prepare: [llength $::partition_clock_pins] partition clock pins taken off core_clk"

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is more than twice M5's.
set_wire_rc -clock -layer M5
