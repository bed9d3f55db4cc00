name,figure,value
run_reader,bench_input_entries_per_cycle,0.989
run_reader,cell_area_um2,5416.11
run_reader,core_area_um2,21675.7
run_reader,die_area_um2,22312.8
run_reader,excepted_endpoints,0
run_reader,exceptions,2
run_reader,hold_slack_ns,-0.095005
run_reader,period_ns,1.111
run_reader,power_mw,21.031
run_reader,setup_slack_ns,-0.041464
run_reader,synth_cells,33555
run_reader,timed_endpoints,22470
run_reader,wire_length_um,374472
