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
catamaran_enc_1250mhz,bench_headers_per_cycle,1
catamaran_enc_1250mhz,bench_latency_cycles,7
catamaran_enc_1250mhz,cell_area_um2,4545.18
catamaran_enc_1250mhz,core_area_um2,35204.4
catamaran_enc_1250mhz,die_area_um2,36548.9
catamaran_enc_1250mhz,excepted_endpoints,34
catamaran_enc_1250mhz,exceptions,9
catamaran_enc_1250mhz,hold_slack_ns,0.00993
catamaran_enc_1250mhz,max_delays_ns,0.8
catamaran_enc_1250mhz,period_ns,0.8
catamaran_enc_1250mhz,power_mw,99.3316
catamaran_enc_1250mhz,setup_slack_ns,0.051601
catamaran_enc_1250mhz,synth_cells,24411
catamaran_enc_1250mhz,timed_endpoints,27823
catamaran_enc_1250mhz,wire_length_um,375311
catamaran_enc_compact,bench_headers_per_cycle,1
catamaran_enc_compact,bench_latency_cycles,7
catamaran_enc_compact,cell_area_um2,4790.73
catamaran_enc_compact,core_area_um2,29693.3
catamaran_enc_compact,die_area_um2,30929.1
catamaran_enc_compact,excepted_endpoints,34
catamaran_enc_compact,exceptions,9
catamaran_enc_compact,hold_slack_ns,0.012843
catamaran_enc_compact,max_delays_ns,0.8
catamaran_enc_compact,period_ns,0.8
catamaran_enc_compact,power_mw,100.233
catamaran_enc_compact,setup_slack_ns,0.063617
catamaran_enc_compact,synth_cells,24372
catamaran_enc_compact,timed_endpoints,27823
catamaran_enc_compact,wire_length_um,373308
catamaran_enc_eco,bench_headers_per_cycle,1
catamaran_enc_eco,bench_latency_cycles,7
catamaran_enc_eco,cell_area_um2,4486.34
catamaran_enc_eco,core_area_um2,35204.4
catamaran_enc_eco,die_area_um2,36548.9
catamaran_enc_eco,excepted_endpoints,34
catamaran_enc_eco,exceptions,9
catamaran_enc_eco,hold_slack_ns,0.008037
catamaran_enc_eco,max_delays_ns,1
catamaran_enc_eco,period_ns,1
catamaran_enc_eco,power_mw,79.9932
catamaran_enc_eco,setup_slack_ns,0.050915
catamaran_enc_eco,synth_cells,24501
catamaran_enc_eco,timed_endpoints,27823
catamaran_enc_eco,wire_length_um,394898
catamaran_enc_lowpower,bench_headers_per_cycle,1
catamaran_enc_lowpower,bench_latency_cycles,7
catamaran_enc_lowpower,cell_area_um2,4772.7
catamaran_enc_lowpower,core_area_um2,29693.3
catamaran_enc_lowpower,die_area_um2,30929.1
catamaran_enc_lowpower,excepted_endpoints,34
catamaran_enc_lowpower,exceptions,9
catamaran_enc_lowpower,hold_slack_ns,0.009166
catamaran_enc_lowpower,max_delays_ns,0.8
catamaran_enc_lowpower,period_ns,0.8
catamaran_enc_lowpower,power_mw,92.0226
catamaran_enc_lowpower,setup_slack_ns,0.05344
catamaran_enc_lowpower,synth_cells,24384
catamaran_enc_lowpower,timed_endpoints,27831
catamaran_enc_lowpower,wire_length_um,366242
catamaran_enc_metal,bench_headers_per_cycle,1
catamaran_enc_metal,bench_latency_cycles,7
catamaran_enc_metal,cell_area_um2,4687.95
catamaran_enc_metal,core_area_um2,35204.4
catamaran_enc_metal,die_area_um2,36548.9
catamaran_enc_metal,excepted_endpoints,34
catamaran_enc_metal,exceptions,9
catamaran_enc_metal,hold_slack_ns,0.010229
catamaran_enc_metal,max_delays_ns,0.8
catamaran_enc_metal,period_ns,0.8
catamaran_enc_metal,power_mw,99.9482
catamaran_enc_metal,setup_slack_ns,0.060637
catamaran_enc_metal,synth_cells,24372
catamaran_enc_metal,timed_endpoints,27823
catamaran_enc_metal,wire_length_um,383188
catamaran_enc_spare,bench_headers_per_cycle,1
catamaran_enc_spare,bench_latency_cycles,7
catamaran_enc_spare,cell_area_um2,4687.95
catamaran_enc_spare,core_area_um2,35204.4
catamaran_enc_spare,die_area_um2,36548.9
catamaran_enc_spare,excepted_endpoints,34
catamaran_enc_spare,exceptions,9
catamaran_enc_spare,hold_slack_ns,0.010229
catamaran_enc_spare,max_delays_ns,0.8
catamaran_enc_spare,period_ns,0.8
catamaran_enc_spare,power_mw,99.9474
catamaran_enc_spare,setup_slack_ns,0.074487
catamaran_enc_spare,synth_cells,24411
catamaran_enc_spare,timed_endpoints,27823
catamaran_enc_spare,wire_length_um,383158
