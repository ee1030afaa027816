name,figure,value
txc,bench_line_cycles,1935
txc,cell_area_um2,585502
txc,core_area_um2,6.15121e+06
txc,die_area_um2,6.46682e+06
txc,excepted_endpoints,3846
txc,exceptions,18
txc,hold_slack_ns,0.063183
txc,max_delays_ns,99.831
txc,period_ns,12.121
txc,power_mw,122.196
txc,setup_slack_ns,-0.317351
txc,synth_cells,30480
txc,timed_endpoints,29911
txc,wire_length_um,3.33909e+06
txc_eco,bench_line_cycles,1935
txc_eco,cell_area_um2,587103
txc_eco,core_area_um2,6.15121e+06
txc_eco,die_area_um2,6.46682e+06
txc_eco,excepted_endpoints,3862
txc_eco,exceptions,18
txc_eco,hold_slack_ns,0.063183
txc_eco,max_delays_ns,99.831
txc_eco,period_ns,12.121
txc_eco,setup_slack_ns,-0.399204
txc_eco,synth_cells,30566
txc_eco,timed_endpoints,29995
txc_eco,wire_length_um,3.3523e+06
