name,figure,value
serval_core,bench_cell_cycles,240
serval_core,cell_area_um2,1.57511e+06
serval_core,core_area_um2,7.60667e+06
serval_core,die_area_um2,7.72528e+06
serval_core,excepted_endpoints,19839
serval_core,exceptions,20
serval_core,hold_slack_ns,-0.125737
serval_core,max_delays_ns,128.82
serval_core,period_ns,10
serval_core,power_mw,72.6647
serval_core,setup_slack_ns,0.02466
serval_core,synth_cells,48309
serval_core,timed_endpoints,69875
serval_core,wire_length_um,7.44767e+06
