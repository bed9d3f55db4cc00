# nancy-cmu top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                    # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.0                # top share of the 3% per rail; run_reader holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge: fill stream, the NoC register two blocks away
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# east edge: output stream to the flash write path
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# control ring, in on the west edge and out on the east edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every other port, and every port in scan shift
[[timing.port]]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_input_entries_per_cycle"
min = 0.85

# die at RTL freeze: six partitions at 54%, 12 um channels, top strip and corridors
[[goal]]
figure = "die_area_um2"
max = 198245
