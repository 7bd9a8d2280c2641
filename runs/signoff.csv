name,figure,value
uoq,bench_empty_queue_latency_cycles,5
uoq,bench_power_from_ns,634.4
uoq,bench_power_to_ns,1346.1
uoq,bench_uops_per_cycle,8
uoq,cell_area_um2,6153.52
uoq,core_area_um2,16799.2
uoq,die_area_um2,17090.3
uoq,excepted_endpoints,7112
uoq,exceptions,25
uoq,hold_slack_ns,0.001969
uoq,max_delays_ns,42.222
uoq,period_ns,1.111
uoq,power_mw,74.8852
uoq,setup_slack_ns,0.105596
uoq,synth_cells,32789
uoq,timed_endpoints,80295
uoq,wire_length_um,585130
uoq-1000,bench_empty_queue_latency_cycles,5
uoq-1000,bench_power_from_ns,574.5
uoq-1000,bench_power_to_ns,1214.5
uoq-1000,bench_uops_per_cycle,8
uoq-1000,cell_area_um2,6273.51
uoq-1000,core_area_um2,16799.2
uoq-1000,die_area_um2,17090.3
uoq-1000,excepted_endpoints,7100
uoq-1000,exceptions,25
uoq-1000,hold_slack_ns,0.011028
uoq-1000,max_delays_ns,42
uoq-1000,period_ns,1
uoq-1000,power_mw,82.4856
uoq-1000,setup_slack_ns,0.097417
uoq-1000,synth_cells,32831
uoq-1000,timed_endpoints,80261
uoq-1000,wire_length_um,551976
uoq-cg,bench_empty_queue_latency_cycles,5
uoq-cg,bench_power_from_ns,634.4
uoq-cg,bench_power_to_ns,1346.1
uoq-cg,bench_uops_per_cycle,8
uoq-cg,cell_area_um2,6175.46
uoq-cg,core_area_um2,16799.2
uoq-cg,die_area_um2,17090.3
uoq-cg,excepted_endpoints,7256
uoq-cg,exceptions,25
uoq-cg,hold_slack_ns,0.011014
uoq-cg,max_delays_ns,42.222
uoq-cg,period_ns,1.111
uoq-cg,power_mw,74.7492
uoq-cg,setup_slack_ns,0.098799
uoq-cg,synth_cells,32803
uoq-cg,timed_endpoints,79683
uoq-cg,wire_length_um,586150
uoq-cg-1000,bench_empty_queue_latency_cycles,5
uoq-cg-1000,bench_power_from_ns,574.5
uoq-cg-1000,bench_power_to_ns,1214.5
uoq-cg-1000,bench_uops_per_cycle,8
uoq-cg-1000,cell_area_um2,6279.81
uoq-cg-1000,core_area_um2,16799.2
uoq-cg-1000,die_area_um2,17090.3
uoq-cg-1000,excepted_endpoints,7244
uoq-cg-1000,exceptions,25
uoq-cg-1000,hold_slack_ns,0.011028
uoq-cg-1000,max_delays_ns,42
uoq-cg-1000,period_ns,1
uoq-cg-1000,power_mw,82.2851
uoq-cg-1000,setup_slack_ns,0.09734
uoq-cg-1000,synth_cells,32883
uoq-cg-1000,timed_endpoints,79649
uoq-cg-1000,wire_length_um,552162
uoq-eco,bench_empty_queue_latency_cycles,5
uoq-eco,bench_power_from_ns,634.4
uoq-eco,bench_power_to_ns,1346.1
uoq-eco,bench_uops_per_cycle,8
uoq-eco,cell_area_um2,6169.69
uoq-eco,core_area_um2,16799.2
uoq-eco,die_area_um2,17090.3
uoq-eco,excepted_endpoints,7112
uoq-eco,exceptions,25
uoq-eco,hold_slack_ns,0.011014
uoq-eco,max_delays_ns,42.222
uoq-eco,period_ns,1.111
uoq-eco,power_mw,74.9312
uoq-eco,setup_slack_ns,0.10559
uoq-eco,synth_cells,32789
uoq-eco,timed_endpoints,80295
uoq-eco,wire_length_um,585918
uoq-sp,bench_empty_queue_latency_cycles,5
uoq-sp,bench_power_from_ns,634.4
uoq-sp,bench_power_to_ns,1346.1
uoq-sp,bench_uops_per_cycle,8
uoq-sp,cell_area_um2,6383.43
uoq-sp,core_area_um2,16799.2
uoq-sp,die_area_um2,17090.3
uoq-sp,excepted_endpoints,7566
uoq-sp,exceptions,25
uoq-sp,hold_slack_ns,0.010385
uoq-sp,max_delays_ns,42.222
uoq-sp,period_ns,1.111
uoq-sp,power_mw,75.4534
uoq-sp,setup_slack_ns,0.143841
uoq-sp,synth_cells,32808
uoq-sp,timed_endpoints,79649
uoq-sp,wire_length_um,568675
uoq-sp-1000,bench_empty_queue_latency_cycles,5
uoq-sp-1000,bench_power_from_ns,574.5
uoq-sp-1000,bench_power_to_ns,1214.5
uoq-sp-1000,bench_uops_per_cycle,8
uoq-sp-1000,cell_area_um2,6350.67
uoq-sp-1000,core_area_um2,16799.2
uoq-sp-1000,die_area_um2,17090.3
uoq-sp-1000,excepted_endpoints,7568
uoq-sp-1000,exceptions,25
uoq-sp-1000,hold_slack_ns,0.011042
uoq-sp-1000,max_delays_ns,42
uoq-sp-1000,period_ns,1
uoq-sp-1000,power_mw,81.6893
uoq-sp-1000,setup_slack_ns,0.088978
uoq-sp-1000,synth_cells,33011
uoq-sp-1000,timed_endpoints,79620
uoq-sp-1000,wire_length_um,542728
