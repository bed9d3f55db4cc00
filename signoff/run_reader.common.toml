# run_reader: settings shared by the base and the ECO sign-off

design = "designs/run_reader.json"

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
sdc = ["constraints/run_reader.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/run_reader.shift.sdc"]

# partition port budgets: every port is registered at its pin, so 25% of the
# period stays inside and the rest belongs to the top (implementation plan, Partition port budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Partition bench at the ports of run_reader
[[extra_bench]]
top = "run_reader_tb"
files = ["tb/run_reader_tb.sv"]
plusargs = ["+test=jobs +outer_delay=2", "+test=jobs +seed=3 +stall=30 +gap=20", "+test=reset"]
