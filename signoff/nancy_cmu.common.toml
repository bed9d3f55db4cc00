# nancy_cmu: settings shared by the base and the ECO sign-off

design = "designs/nancy_cmu.json"

# Partition views
# The top is judged with the views of the partition's hand-off database, after
# its ECO. CI synthesizes the top against the placed partition and points
# partition at build/run_reader/results instead.
[vars]
partition = "build/run_reader/eco/results"

[[macro]]
name = "run_reader"
lef = "$partition/run_reader.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/run_reader_WC.lib", typical = "$partition/run_reader_TC.lib", fast = "$partition/run_reader_BC.lib" }
report = "build/signoff/run_reader_eco/report.json"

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
reason = "the ring's configuration copy follows the registers until the handover and holds while the acknowledge is high, and the acknowledge takes no ring reset; the core captures the copy on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_counters.held_counters", "u_status_counters.held_busy", "u_status_counters.held_last_job_error"]
reason = "the core's status copy is loaded only when its acknowledge rises, and it holds until the request has fallen and risen again; in a core reset the copy is not loaded, the acknowledge never rises and it falls only after the request has fallen, which the ring node holds at 0 while its view of core_rst_n is asserted, so a reset neither reloads the copy while the ring may capture it nor acknowledges one that was not loaded; the ring captures the copy on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first_stage", "u_core_reset_sync.u_second_stage"]
reason = "asynchronous assertion, release through the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_ring_sync.u_first_stage", "u_core_reset_ring_sync.u_second_stage"]
reason = "the core reset as the ring node sees it: asynchronous assertion, which stops start handovers at once, and release through a two-flop reset synchronizer on ring_clk"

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
# 50 um apart in two rows, each fed at five points along the M9 strap under
# its 16 um pad. The points were written by scripts/bump_sources.tcl with
# BUMP_PITCH_X=50 from the floorplan of the top.
[power]
sources.VDD = [["M9", 26.280, 36.010], ["M9", 26.280, 40.010], ["M9", 26.280, 44.010], ["M9", 26.280, 48.010], ["M9", 26.280, 52.010], ["M9", 76.280, 124.030], ["M9", 76.280, 128.030], ["M9", 76.280, 132.030], ["M9", 76.280, 136.030], ["M9", 76.280, 140.030], ["M9", 126.280, 36.010], ["M9", 126.280, 40.010], ["M9", 126.280, 44.010], ["M9", 126.280, 48.010], ["M9", 126.280, 52.010], ["M9", 176.280, 124.030], ["M9", 176.280, 128.030], ["M9", 176.280, 132.030], ["M9", 176.280, 136.030], ["M9", 176.280, 140.030], ["M9", 226.280, 36.010], ["M9", 226.280, 40.010], ["M9", 226.280, 44.010], ["M9", 226.280, 48.010], ["M9", 226.280, 52.010], ["M9", 276.280, 124.030], ["M9", 276.280, 128.030], ["M9", 276.280, 132.030], ["M9", 276.280, 136.030], ["M9", 276.280, 140.030], ["M9", 326.280, 36.010], ["M9", 326.280, 40.010], ["M9", 326.280, 44.010], ["M9", 326.280, 48.010], ["M9", 326.280, 52.010], ["M9", 376.280, 124.030], ["M9", 376.280, 128.030], ["M9", 376.280, 132.030], ["M9", 376.280, 136.030], ["M9", 376.280, 140.030], ["M9", 426.280, 36.010], ["M9", 426.280, 40.010], ["M9", 426.280, 44.010], ["M9", 426.280, 48.010], ["M9", 426.280, 52.010], ["M9", 476.280, 124.030], ["M9", 476.280, 128.030], ["M9", 476.280, 132.030], ["M9", 476.280, 136.030], ["M9", 476.280, 140.030], ["M9", 526.280, 36.010], ["M9", 526.280, 40.010], ["M9", 526.280, 44.010], ["M9", 526.280, 48.010], ["M9", 526.280, 52.010], ["M9", 576.280, 124.030], ["M9", 576.280, 128.030], ["M9", 576.280, 132.030], ["M9", 576.280, 136.030], ["M9", 576.280, 140.030], ["M9", 626.280, 36.010], ["M9", 626.280, 40.010], ["M9", 626.280, 44.010], ["M9", 626.280, 48.010], ["M9", 626.280, 52.010], ["M9", 676.280, 124.030], ["M9", 676.280, 128.030], ["M9", 676.280, 132.030], ["M9", 676.280, 136.030], ["M9", 676.280, 140.030], ["M9", 726.280, 36.010], ["M9", 726.280, 40.010], ["M9", 726.280, 44.010], ["M9", 726.280, 48.010], ["M9", 726.280, 52.010], ["M9", 776.280, 124.030], ["M9", 776.280, 128.030], ["M9", 776.280, 132.030], ["M9", 776.280, 136.030], ["M9", 776.280, 140.030], ["M9", 826.280, 36.010], ["M9", 826.280, 40.010], ["M9", 826.280, 44.010], ["M9", 826.280, 48.010], ["M9", 826.280, 52.010], ["M9", 876.280, 124.030], ["M9", 876.280, 128.030], ["M9", 876.280, 132.030], ["M9", 876.280, 136.030], ["M9", 876.280, 140.030], ["M9", 926.280, 36.010], ["M9", 926.280, 40.010], ["M9", 926.280, 44.010], ["M9", 926.280, 48.010], ["M9", 926.280, 52.010], ["M9", 986.280, 124.030], ["M9", 986.280, 128.030], ["M9", 986.280, 132.030], ["M9", 986.280, 136.030], ["M9", 986.280, 140.030], ["M9", 1036.280, 36.010], ["M9", 1036.280, 40.010], ["M9", 1036.280, 44.010], ["M9", 1036.280, 48.010], ["M9", 1036.280, 52.010], ["M9", 1086.280, 124.030], ["M9", 1086.280, 128.030], ["M9", 1086.280, 132.030], ["M9", 1086.280, 136.030], ["M9", 1086.280, 140.030]]
sources.VSS = [["M9", 23.080, 124.030], ["M9", 23.080, 128.030], ["M9", 23.080, 132.030], ["M9", 23.080, 136.030], ["M9", 23.080, 140.030], ["M9", 73.080, 36.010], ["M9", 73.080, 40.010], ["M9", 73.080, 44.010], ["M9", 73.080, 48.010], ["M9", 73.080, 52.010], ["M9", 123.080, 124.030], ["M9", 123.080, 128.030], ["M9", 123.080, 132.030], ["M9", 123.080, 136.030], ["M9", 123.080, 140.030], ["M9", 173.080, 36.010], ["M9", 173.080, 40.010], ["M9", 173.080, 44.010], ["M9", 173.080, 48.010], ["M9", 173.080, 52.010], ["M9", 223.080, 124.030], ["M9", 223.080, 128.030], ["M9", 223.080, 132.030], ["M9", 223.080, 136.030], ["M9", 223.080, 140.030], ["M9", 273.080, 36.010], ["M9", 273.080, 40.010], ["M9", 273.080, 44.010], ["M9", 273.080, 48.010], ["M9", 273.080, 52.010], ["M9", 323.080, 124.030], ["M9", 323.080, 128.030], ["M9", 323.080, 132.030], ["M9", 323.080, 136.030], ["M9", 323.080, 140.030], ["M9", 373.080, 36.010], ["M9", 373.080, 40.010], ["M9", 373.080, 44.010], ["M9", 373.080, 48.010], ["M9", 373.080, 52.010], ["M9", 423.080, 124.030], ["M9", 423.080, 128.030], ["M9", 423.080, 132.030], ["M9", 423.080, 136.030], ["M9", 423.080, 140.030], ["M9", 483.080, 36.010], ["M9", 483.080, 40.010], ["M9", 483.080, 44.010], ["M9", 483.080, 48.010], ["M9", 483.080, 52.010], ["M9", 533.080, 124.030], ["M9", 533.080, 128.030], ["M9", 533.080, 132.030], ["M9", 533.080, 136.030], ["M9", 533.080, 140.030], ["M9", 583.080, 36.010], ["M9", 583.080, 40.010], ["M9", 583.080, 44.010], ["M9", 583.080, 48.010], ["M9", 583.080, 52.010], ["M9", 633.080, 124.030], ["M9", 633.080, 128.030], ["M9", 633.080, 132.030], ["M9", 633.080, 136.030], ["M9", 633.080, 140.030], ["M9", 683.080, 36.010], ["M9", 683.080, 40.010], ["M9", 683.080, 44.010], ["M9", 683.080, 48.010], ["M9", 683.080, 52.010], ["M9", 733.080, 124.030], ["M9", 733.080, 128.030], ["M9", 733.080, 132.030], ["M9", 733.080, 136.030], ["M9", 733.080, 140.030], ["M9", 783.080, 36.010], ["M9", 783.080, 40.010], ["M9", 783.080, 44.010], ["M9", 783.080, 48.010], ["M9", 783.080, 52.010], ["M9", 833.080, 124.030], ["M9", 833.080, 128.030], ["M9", 833.080, 132.030], ["M9", 833.080, 136.030], ["M9", 833.080, 140.030], ["M9", 883.080, 36.010], ["M9", 883.080, 40.010], ["M9", 883.080, 44.010], ["M9", 883.080, 48.010], ["M9", 883.080, 52.010], ["M9", 933.080, 124.030], ["M9", 933.080, 128.030], ["M9", 933.080, 132.030], ["M9", 933.080, 136.030], ["M9", 933.080, 140.030], ["M9", 983.080, 36.010], ["M9", 983.080, 40.010], ["M9", 983.080, 44.010], ["M9", 983.080, 48.010], ["M9", 983.080, 52.010], ["M9", 1033.080, 124.030], ["M9", 1033.080, 128.030], ["M9", 1033.080, 132.030], ["M9", 1033.080, 136.030], ["M9", 1033.080, 140.030], ["M9", 1083.080, 36.010], ["M9", 1083.080, 40.010], ["M9", 1083.080, 44.010], ["M9", 1083.080, 48.010], ["M9", 1083.080, 52.010]]
