# Functional constraints with 900 ps of setup uncertainty, for the flat timing check

source [file join [file dirname [info script]] .. .. constraints nancy_cmu.func.sdc]

# Leave 181 ps of the core period for every path
set_clock_uncertainty -setup 900 [get_clocks core_clk]
