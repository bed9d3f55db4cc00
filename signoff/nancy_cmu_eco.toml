include = ["signoff/nancy_cmu.limits.toml", "signoff/nancy_cmu.common.toml"]

[files]
synth = "build/nancy_cmu/results/1_synth.v"
odb = "build/nancy_cmu/eco/results/6_final.odb"
gds = "build/nancy_cmu/eco/results/6_final.gds"

# The timing ECO adds and resizes cells on the routed database. Only the cells
# that it resized may move, so the placement is not frozen. It also takes
# stages off the partition taps that routing made late, which removes those
# stage buffers and moves the next cell of each chain onto the stage before.
# It can also clock the six fill valid registers one stage earlier, which it
# did in r20 and not in r21.
[frozen]
start = "build/nancy_cmu/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = [
    "clock_tap_u_run1_stage_6", "clock_tap_u_run1_delay_0",
    "clock_tap_u_run2_stage_10", "clock_tap_u_run2_delay_0",
    "clock_tap_u_run3_stage_11", "clock_tap_u_run3",
    "clock_tap_u_run4_stage_7", "clock_tap_u_run4",
]
reason = "The ECO aligns each partition's registers with the top's mean clock arrival on the sign-off parasitics by taking stages off the end of its tap chain (r21: the last stage of the taps of u_run1 to u_run4, whose registers sat 21.0 to 46.8 ps after the mean at SS). Each removed stage and the cell that it drove are listed."
