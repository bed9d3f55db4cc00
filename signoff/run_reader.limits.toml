# run_reader partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000                    # twice the partition's estimate of 23,000

[limits]
ir_drop_pct = 1.0                # partition share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 1.5   # the specification's estimate for each SRAM macro

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# partition outline at RTL freeze, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 22313
