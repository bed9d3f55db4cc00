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

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops before placement and are stitched into chains by location after global placement; the RTL declares the scan ports and ties scan_out low"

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
