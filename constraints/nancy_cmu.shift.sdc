# nancy_cmu, scan shift

set core_period 10000
set ring_period 10000

# Define the clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets
# The partitions come with views for every corner, so 5% covers them too.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Count port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set core_inputs [get_ports {fill_tdata* fill_tid* fill_tlast fill_tvalid out_tready scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {fill_tready fill_credit* out_tdata* out_tkeep* out_tlast out_tuser* out_tvalid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_inputs [get_ports {ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Time scan_en against both clocks
# It is left free, so its paths to the scan enables and to the clock gates'
# test enables are timed at the shift rate, beside the scan and functional
# paths. It is budgeted against core_clk above and against ring_clk here, so
# each register times it against its own clock. The pairing of one clock's
# budget with the other clock's registers is the same transition. It is
# bounded at one shift period, which asks of it what the pairing with its own
# clock asks, instead of the one-core-period bound of the register crossings
# below.
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# Bound scan_en from the core_clk budget to ring_clk
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# Bound scan_en from the ring_clk budget to core_clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Bound the clock domain crossings
# Every path between the clocks ends at the first stage of a bit_synchronizer
# or at a register that loads data held stable by the start or status
# handshake, so none needs a hold check. The bound stays at the functional
# core period, which keeps the data settled well before the synchronized
# handshake captures it.

# Bound ring_clk to core_clk
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop the hold check from ring_clk to core_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound core_clk to ring_clk
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop the hold check from core_clk to ring_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Bound the asynchronous resets
# core_rst_n reaches the asynchronous pins of two reset synchronizers, one on
# each clock, and the reset_gate cells of fill_tready, fill_credit and
# out_tvalid, and is released only through the synchronizers. Its assertion
# has no clock to meet, so it is bounded at two core periods and needs no hold
# check. ring_rst_n does the same for the ring synchronizer and
# ring_out_frame, which lies on the far edge, so its bound is two ring
# periods. Both resets are asynchronous inputs and carry no input delay, so
# each bound counts from the pin: an input delay taken from the registers'
# mean clock arrival would add the whole clock latency to a path that no clock
# launches.

# Bound core_rst_n at two core periods
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports core_rst_n]
# Drop the hold check of core_rst_n
set_false_path -hold -from [get_ports core_rst_n]
# Bound ring_rst_n at two ring periods
set_max_delay -ignore_clock_latency [expr {2 * $ring_period}] -from [get_ports ring_rst_n]
# Drop the hold check of ring_rst_n
set_false_path -hold -from [get_ports ring_rst_n]
