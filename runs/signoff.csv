name,figure,value
hodder_gtl,bench_cycles_per_event,32
hodder_gtl,bench_latency_cycles,46
hodder_gtl,bench_latency_malformed_cycles,67
hodder_gtl,bench_window_end_ns,178181
hodder_gtl,bench_window_start_ns,166474
hodder_gtl,cell_area_um2,757164
hodder_gtl,core_area_um2,4.32399e+06
hodder_gtl,die_area_um2,4.6032e+06
hodder_gtl,excepted_endpoints,3694
hodder_gtl,exceptions,20
hodder_gtl,hold_slack_ns,0.070816
hodder_gtl,max_delays_ns,67.5
hodder_gtl,period_ns,7.5
hodder_gtl,power_mw,119.336
hodder_gtl,setup_slack_ns,0.959163
hodder_gtl,synth_cells,27855
hodder_gtl,timed_endpoints,33694
hodder_gtl,wire_length_um,3.66007e+06
hodder_gtl_160,bench_cycles_per_event,32
hodder_gtl_160,bench_latency_cycles,46
hodder_gtl_160,bench_latency_malformed_cycles,67
hodder_gtl_160,bench_window_end_ns,162128
hodder_gtl_160,bench_window_start_ns,152372
hodder_gtl_160,cell_area_um2,748139
hodder_gtl_160,core_area_um2,4.32399e+06
hodder_gtl_160,die_area_um2,4.6032e+06
hodder_gtl_160,excepted_endpoints,3694
hodder_gtl_160,exceptions,20
hodder_gtl_160,hold_slack_ns,0.073347
hodder_gtl_160,max_delays_ns,66.25
hodder_gtl_160,period_ns,6.25
hodder_gtl_160,power_mw,138.894
hodder_gtl_160,setup_slack_ns,0.52744
hodder_gtl_160,synth_cells,28172
hodder_gtl_160,timed_endpoints,31952
hodder_gtl_160,wire_length_um,3.68087e+06
hodder_gtl_1_2_1,bench_cycles_per_event,32
hodder_gtl_1_2_1,bench_latency_cycles,46
hodder_gtl_1_2_1,bench_latency_malformed_cycles,67
hodder_gtl_1_2_1,bench_window_end_ns,178181
hodder_gtl_1_2_1,bench_window_start_ns,166474
hodder_gtl_1_2_1,cell_area_um2,757164
hodder_gtl_1_2_1,core_area_um2,4.32399e+06
hodder_gtl_1_2_1,die_area_um2,4.6032e+06
hodder_gtl_1_2_1,excepted_endpoints,3694
hodder_gtl_1_2_1,exceptions,20
hodder_gtl_1_2_1,hold_slack_ns,0.070816
hodder_gtl_1_2_1,max_delays_ns,67.5
hodder_gtl_1_2_1,period_ns,7.5
hodder_gtl_1_2_1,power_mw,119.336
hodder_gtl_1_2_1,setup_slack_ns,0.632925
hodder_gtl_1_2_1,synth_cells,27835
hodder_gtl_1_2_1,timed_endpoints,33694
hodder_gtl_1_2_1,wire_length_um,3.66149e+06
hodder_gtl_u20,bench_cycles_per_event,32
hodder_gtl_u20,bench_latency_cycles,47
hodder_gtl_u20,bench_latency_malformed_cycles,68
hodder_gtl_u20,bench_window_end_ns,187366
hodder_gtl_u20,bench_window_start_ns,177609
hodder_gtl_u20,cell_area_um2,842796
hodder_gtl_u20,core_area_um2,5.05994e+06
hodder_gtl_u20,die_area_um2,5.36174e+06
hodder_gtl_u20,excepted_endpoints,4296
hodder_gtl_u20,exceptions,20
hodder_gtl_u20,hold_slack_ns,0.07261
hodder_gtl_u20,max_delays_ns,66.25
hodder_gtl_u20,period_ns,6.25
hodder_gtl_u20,power_mw,164.396
hodder_gtl_u20,setup_slack_ns,0.639846
hodder_gtl_u20,synth_cells,31474
hodder_gtl_u20,timed_endpoints,36214
hodder_gtl_u20,wire_length_um,4.34577e+06
