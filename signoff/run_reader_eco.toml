include = ["signoff/run_reader.limits.toml", "signoff/run_reader.common.toml"]

[files]
synth = "build/run_reader/results/1_synth.v"
odb = "build/run_reader/eco/results/6_final.odb"
gds = "build/run_reader/eco/results/6_final.gds"

# The timing ECO adds and resizes cells on the routed database and moves none
# of the cells that it started with. Fill cells are taken out before the
# repair and placed again after it.
[frozen]
start = "build/run_reader/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["FILLER*"]
reason = "fill cells are removed and placed again around the new cells"
