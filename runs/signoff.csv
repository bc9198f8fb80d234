name,figure,value
ldg_chip,bench_adapt_cycles,264
ldg_chip,bench_code_cycles,5
ldg_chip,bench_workload_from_ns,2.58267e+06
ldg_chip,bench_workload_to_ns,4.16667e+06
ldg_chip,cell_area_um2,1.34181e+06
ldg_chip,core_area_um2,2.84998e+06
ldg_chip,die_area_um2,6.02212e+06
ldg_chip,excepted_endpoints,35695
ldg_chip,exceptions,30
ldg_chip,hold_slack_ns,0.042256
ldg_chip,max_delays_ns,8.138
ldg_chip,multicycles,7
ldg_chip,period_ns,8.138
ldg_chip,power_mw,94.5181
ldg_chip,setup_slack_ns,0.007248
ldg_chip,synth_cells,66905
ldg_chip,timed_endpoints,122299
ldg_chip,wire_length_um,5.91228e+06
