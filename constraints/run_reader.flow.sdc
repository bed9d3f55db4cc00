# run_reader, implementation

source $::env(FUNC_SDC)

# Free scan_en for the flow
# With scan_en left free the flow sees the scan paths from QN to SI and
# repairs their hold. Its transition is timed in shift mode only, at 10 ns,
# so its setup is dropped here to keep the 1.111 ns functional paths clean.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
