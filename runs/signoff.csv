name,figure,value
txc,bench_line_cycles,1935
txc,cell_area_um2,590162
txc,core_area_um2,6.15121e+06
txc,die_area_um2,6.46682e+06
txc,excepted_endpoints,3840
txc,exceptions,18
txc,hold_slack_ns,0.057385
txc,max_delays_ns,99.831
txc,period_ns,12.121
txc,power_mw,124.214
txc,setup_slack_ns,-0.152982
txc,synth_cells,30455
txc,timed_endpoints,29943
txc,wire_length_um,3.29202e+06
txc_eco,bench_line_cycles,1935
txc_eco,cell_area_um2,591891
txc_eco,core_area_um2,6.15121e+06
txc_eco,die_area_um2,6.46682e+06
txc_eco,excepted_endpoints,3856
txc_eco,exceptions,18
txc_eco,hold_slack_ns,0.057385
txc_eco,max_delays_ns,99.831
txc_eco,period_ns,12.121
txc_eco,power_mw,124.163
txc_eco,setup_slack_ns,-0.1162
txc_eco,synth_cells,30543
txc_eco,timed_endpoints,30027
txc_eco,wire_length_um,3.30235e+06
