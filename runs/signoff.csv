name,figure,value
serval_core,bench_cell_cycles,240
serval_core,cell_area_um2,1.58904e+06
serval_core,core_area_um2,7.60667e+06
serval_core,die_area_um2,7.72528e+06
serval_core,excepted_endpoints,19825
serval_core,exceptions,20
serval_core,hold_slack_ns,-0.71585
serval_core,max_delays_ns,128.82
serval_core,period_ns,10
serval_core,power_mw,71.8436
serval_core,setup_slack_ns,-0.416383
serval_core,synth_cells,48309
serval_core,timed_endpoints,69868
serval_core,wire_length_um,7.53856e+06
