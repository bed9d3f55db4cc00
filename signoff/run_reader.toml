include = ["signoff/run_reader.limits.toml", "signoff/run_reader.common.toml"]

[files]
synth = "build/run_reader/results/1_synth.v"
odb = "build/run_reader/results/6_final.odb"
gds = "build/run_reader/results/6_final.gds"
