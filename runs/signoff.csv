name,figure,value
txc,bench_line_cycles,1935
txc,cell_area_um2,585801
txc,core_area_um2,6.15121e+06
txc,die_area_um2,6.46682e+06
txc,excepted_endpoints,3826
txc,exceptions,18
txc,hold_slack_ns,0.057115
txc,max_delays_ns,99.831
txc,period_ns,12.121
txc,power_mw,121.535
txc,setup_slack_ns,-0.471827
txc,synth_cells,30480
txc,timed_endpoints,29901
txc,wire_length_um,3.31093e+06
txc_eco,bench_line_cycles,1935
txc_eco,cell_area_um2,587347
txc_eco,core_area_um2,6.15121e+06
txc_eco,die_area_um2,6.46682e+06
txc_eco,excepted_endpoints,3842
txc_eco,exceptions,18
txc_eco,hold_slack_ns,0.057115
txc_eco,max_delays_ns,99.831
txc_eco,period_ns,12.121
txc_eco,power_mw,121.495
txc_eco,setup_slack_ns,-0.660837
txc_eco,synth_cells,30566
txc_eco,timed_endpoints,29985
txc_eco,wire_length_um,3.3236e+06
