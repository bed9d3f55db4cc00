# nancy_cmu after repair of the placed design

source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/place_repair.tcl
source [file join [file dirname [info script]] corridors.tcl]

# Take the repair buffers off the partitions
puts "resize: [move_off_partitions] cells moved off the partitions into the corridors"
