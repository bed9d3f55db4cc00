include = ["signoff/nancy_cmu.limits.toml", "signoff/nancy_cmu.common.toml"]

[files]
synth = "build/nancy_cmu/results/1_synth.v"
odb = "build/nancy_cmu/eco/results/6_final.odb"
gds = "build/nancy_cmu/eco/results/6_final.gds"

# The timing ECO adds and resizes cells on the routed database. Only the cells
# that it resized may move, so the placement is not frozen. It also takes
# stages off the partition taps that routing made late, which removes those
# stage buffers and moves the next cell of each chain onto the stage before,
# and it clocks the six fill valid registers one stage earlier.
[frozen]
start = "build/nancy_cmu/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = [
    "clock_tap_u_run0_stage_1", "clock_tap_u_run0_delay_0",
    "clock_tap_u_run1_stage_4", "clock_tap_u_run1_stage_5", "clock_tap_u_run1_delay_0",
    "clock_tap_u_run2_stage_8", "clock_tap_u_run2_stage_9", "clock_tap_u_run2_delay_0",
    "clock_tap_u_run3_stage_9", "clock_tap_u_run3_delay_0",
    "clock_tap_u_run4_stage_4", "clock_tap_u_run4_delay_0",
    "u_fill_west_station.beat_valid[0]$_SDFF_PN0_", "u_fill_west_station.beat_valid[1]$_SDFF_PN0_",
    "u_fill_west_station.beat_valid[2]$_SDFF_PN0_", "u_fill_west_station.beat_valid[3]$_SDFF_PN0_",
    "u_fill_west_station.beat_valid[4]$_SDFF_PN0_", "u_fill_west_station.beat_valid[5]$_SDFF_PN0_",
]
reason = "The ECO aligns each partition's registers with the top's mean clock arrival on the sign-off parasitics by taking stages off the end of its tap chain (r20: seven stages on five taps). It also clocks the six fill valid registers from the input of their cluster buffer, one stage earlier and 2.3 ps ahead of the mean at SS (r20), to open their window between hold at FF and setup at SS."
