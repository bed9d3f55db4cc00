include = ["signoff/run_reader.limits.toml", "signoff/run_reader.common.toml"]

[files]
synth = "build/run_reader/results/1_synth.v"
odb = "build/run_reader/eco/results/6_final.odb"
gds = "build/run_reader/eco/results/6_final.gds"

# The timing ECO adds and resizes cells on the routed database. Only the cells
# that it resized may move, so the placement is not frozen.
[frozen]
start = "build/run_reader/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
