include = ["signoff/nancy_cmu.limits.toml", "signoff/nancy_cmu.common.toml"]

[files]
synth = "build/nancy_cmu/results/1_synth.v"
odb = "build/nancy_cmu/eco/results/6_final.odb"
gds = "build/nancy_cmu/eco/results/6_final.gds"

# The timing ECO adds and resizes cells on the routed database. Only the cells
# that it resized may move, so the placement is not frozen.
[frozen]
start = "build/nancy_cmu/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
