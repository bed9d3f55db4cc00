# nancy_cmu: settings shared by the base and the ECO sign-off

design = "designs/nancy_cmu.json"

[[macro]]
name = "run_reader"
lef = "build/run_reader/results/run_reader.lef"
gds = "build/run_reader/results/6_final.gds"
lib = { slow = "build/run_reader/results/run_reader_WC.lib", typical = "build/run_reader/results/run_reader_TC.lib", fast = "build/run_reader/results/run_reader_BC.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# TKEEP is constant
[[allow]]
what = "constant_output"
names = ["out_tkeep"]
reason = "every output block is a whole number of 32-byte beats, so TKEEP is all ones on every beat, as the interface specification states"

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_job_control.start_request", "u_ring_node.copy_request", "u_ring_node.start_acknowledge", "u_status_counters.copy_acknowledge"]
reason = "request and acknowledge of the two four-phase handshakes, each into a two-flop bit synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_snapshot", "u_ring_node.held_run_enable", "u_ring_node.held_bottommost", "u_ring_node.held_block_size"]
reason = "the ring's configuration copy is written before the acknowledge and holds while the request is high; the core captures it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_counters.held_counters", "u_status_counters.held_busy", "u_status_counters.held_last_job_error"]
reason = "the core's status copy is written before the acknowledge and holds while the request is high; the ring captures it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first_stage", "u_core_reset_sync.u_second_stage"]
reason = "asynchronous assertion, release through the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_first_stage", "u_ring_reset_sync.u_second_stage"]
reason = "asynchronous assertion, release through the ring domain's two-flop reset synchronizer"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, "u_run*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops before placement and are stitched into chains by location after global placement; the RTL declares the scan ports, ties scan_out low and ties the partitions' scan inputs low, which the chains then drive"

[[mode]]
name = "func"
sdc = ["constraints/nancy_cmu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nancy_cmu.shift.sdc"]

# Feed the top grid at its bumps, a checkerboard of VDD and VSS pads about
# 100 um apart in two rows. The points were written by
# scripts/bump_sources.tcl from the top's floorplan.
[power]
sources.VDD = [["M9", 46.280, 44.010], ["M9", 146.280, 132.030], ["M9", 246.280, 44.010], ["M9", 366.280, 132.030], ["M9", 466.280, 44.010], ["M9", 566.280, 132.030], ["M9", 666.280, 44.010], ["M9", 766.280, 132.030], ["M9", 866.280, 44.010], ["M9", 966.280, 132.030], ["M9", 1066.280, 44.010]]
sources.VSS = [["M9", 43.080, 132.030], ["M9", 163.080, 44.010], ["M9", 263.080, 132.030], ["M9", 363.080, 44.010], ["M9", 463.080, 132.030], ["M9", 563.080, 44.010], ["M9", 663.080, 132.030], ["M9", 763.080, 44.010], ["M9", 863.080, 132.030], ["M9", 963.080, 44.010], ["M9", 1083.080, 132.030]]
