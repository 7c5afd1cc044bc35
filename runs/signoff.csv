name,figure,value
serval_chip,bench_cell_cycles,240
serval_chip,cell_area_um2,419.126
serval_chip,core_area_um2,8.1091e+06
serval_chip,die_area_um2,1.2475e+07
serval_chip,excepted_endpoints,95
serval_chip,exceptions,16
serval_chip,hold_slack_ns,0.451999
serval_chip,max_delays_ns,156
serval_chip,period_ns,10
serval_chip,power_mw,79.8885
serval_chip,setup_slack_ns,1.5779
serval_chip,synth_cells,76
serval_chip,timed_endpoints,146
serval_chip,wire_length_um,7359.79
serval_core,bench_cell_cycles,240
serval_core,cell_area_um2,1.65765e+06
serval_core,core_area_um2,7.60667e+06
serval_core,die_area_um2,7.72528e+06
serval_core,excepted_endpoints,20257
serval_core,exceptions,20
serval_core,hold_slack_ns,0.05805
serval_core,max_delays_ns,128.82
serval_core,period_ns,10
serval_core,power_mw,74.1047
serval_core,setup_slack_ns,0.414668
serval_core,synth_cells,49601
serval_core,timed_endpoints,71097
serval_core,wire_length_um,7.29472e+06
