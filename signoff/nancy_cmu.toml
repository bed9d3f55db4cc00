include = ["signoff/nancy_cmu.limits.toml", "signoff/nancy_cmu.common.toml"]

[files]
synth = "build/nancy_cmu/results/1_synth.v"
odb = "build/nancy_cmu/results/6_final.odb"
gds = "build/nancy_cmu/results/6_final.gds"
