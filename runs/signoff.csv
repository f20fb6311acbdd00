name,figure,value
catamaran_enc,bench_headers_per_cycle,1
catamaran_enc,bench_latency_cycles,7
catamaran_enc,cell_area_um2,4345.01
catamaran_enc,core_area_um2,35204.4
catamaran_enc,die_area_um2,36548.9
catamaran_enc,excepted_endpoints,34
catamaran_enc,exceptions,9
catamaran_enc,hold_slack_ns,0.00803
catamaran_enc,max_delays_ns,1
catamaran_enc,period_ns,1
catamaran_enc,power_mw,78.9475
catamaran_enc,setup_slack_ns,0.115004
catamaran_enc,synth_cells,23392
catamaran_enc,timed_endpoints,27575
catamaran_enc,wire_length_um,360966
