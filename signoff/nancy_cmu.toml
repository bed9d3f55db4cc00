include = "signoff/nancy_cmu.limits.toml"
design = "designs/nancy_cmu.json"

[files]
synth = "build/nancy_cmu/results/1_synth.v"
odb = "build/nancy_cmu/results/6_final.odb"
gds = "build/nancy_cmu/results/6_final.gds"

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
