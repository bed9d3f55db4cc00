include = ["signoff/nancy_cmu.limits.toml", "signoff/nancy_cmu.common.toml"]

[files]
synth = "build/nancy_cmu/results/1_synth.v"
odb = "build/nancy_cmu/eco/results/6_final.odb"
gds = "build/nancy_cmu/eco/results/6_final.gds"

# The timing ECO adds and resizes cells on the routed database. Only the cells
# that it resized may move, so the placement is not frozen. It also takes
# stages off the partition taps that routing made late, which removes those
# stage buffers and moves the next cell of each chain onto the stage before.
[frozen]
start = "build/nancy_cmu/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = [
    "clock_tap_u_run0_stage_2", "clock_tap_u_run0_delay_0",
    "clock_tap_u_run1_stage_5", "clock_tap_u_run1_stage_6", "clock_tap_u_run1_delay_0",
    "clock_tap_u_run2_stage_9", "clock_tap_u_run2_stage_10", "clock_tap_u_run2_delay_0",
    "clock_tap_u_run3_stage_9", "clock_tap_u_run3_stage_10", "clock_tap_u_run3_delay_0",
    "clock_tap_u_run5_stage_3", "clock_tap_u_run5",
]
reason = "The ECO aligns each partition's registers with the top's mean clock arrival on the sign-off parasitics by taking stages off the end of its tap chain (r13: eight stages on five taps)."
