name,figure,value
nancy_cmu,bench_input_entries_per_cycle,0.989
nancy_cmu,cell_area_um2,8296.66
nancy_cmu,core_area_um2,195433
nancy_cmu,die_area_um2,198245
nancy_cmu,excepted_endpoints,1380
nancy_cmu,exceptions,18
nancy_cmu,hold_slack_ns,-0.102403
nancy_cmu,max_delays_ns,31.333
nancy_cmu,period_ns,1.111
nancy_cmu,power_mw,152.128
nancy_cmu,setup_slack_ns,-0.0053
nancy_cmu,synth_cells,41489
nancy_cmu,timed_endpoints,48010
nancy_cmu,wire_length_um,890528
nancy_cmu_eco,bench_input_entries_per_cycle,0.989
nancy_cmu_eco,cell_area_um2,8396.77
nancy_cmu_eco,core_area_um2,192166
nancy_cmu_eco,die_area_um2,194937
nancy_cmu_eco,excepted_endpoints,32801
nancy_cmu_eco,exceptions,19
nancy_cmu_eco,hold_slack_ns,0.005273
nancy_cmu_eco,max_delays_ns,41.333
nancy_cmu_eco,period_ns,1.111
nancy_cmu_eco,power_mw,148.999
nancy_cmu_eco,setup_slack_ns,0.00654
nancy_cmu_eco,synth_cells,41532
nancy_cmu_eco,timed_endpoints,58509
nancy_cmu_eco,wire_length_um,865132
run_reader,bench_input_entries_per_cycle,0.989
run_reader,cell_area_um2,5172.85
run_reader,core_area_um2,21675.7
run_reader,die_area_um2,22312.8
run_reader,excepted_endpoints,0
run_reader,exceptions,2
run_reader,hold_slack_ns,-0.012968
run_reader,period_ns,1.111
run_reader,power_mw,20.555
run_reader,setup_slack_ns,0.010943
run_reader,synth_cells,33555
run_reader,timed_endpoints,22478
run_reader,wire_length_um,334097
run_reader_eco,bench_input_entries_per_cycle,0.989
run_reader_eco,cell_area_um2,5209.2
run_reader_eco,core_area_um2,21241.9
run_reader_eco,die_area_um2,21872.3
run_reader_eco,excepted_endpoints,0
run_reader_eco,exceptions,1
run_reader_eco,hold_slack_ns,0.009499
run_reader_eco,period_ns,1.111
run_reader_eco,power_mw,20.5003
run_reader_eco,setup_slack_ns,0.007641
run_reader_eco,synth_cells,33555
run_reader_eco,timed_endpoints,27408
run_reader_eco,wire_length_um,324353
