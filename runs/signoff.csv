name,figure,value
txc,bench_line_cycles,1935
txc,cell_area_um2,594735
txc,core_area_um2,6.15121e+06
txc,die_area_um2,6.46682e+06
txc,excepted_endpoints,4064
txc,exceptions,18
txc,hold_slack_ns,0.048344
txc,max_delays_ns,99.831
txc,period_ns,12.121
txc,power_mw,126.924
txc,setup_slack_ns,0.030575
txc,synth_cells,30563
txc,timed_endpoints,36292
txc,wire_length_um,3.30789e+06
txc_eco,bench_line_cycles,1935
txc_eco,cell_area_um2,596491
txc_eco,core_area_um2,6.15121e+06
txc_eco,die_area_um2,6.46682e+06
txc_eco,excepted_endpoints,4080
txc_eco,exceptions,18
txc_eco,hold_slack_ns,0.030007
txc_eco,max_delays_ns,99.831
txc_eco,period_ns,12.121
txc_eco,power_mw,126.887
txc_eco,setup_slack_ns,0.024439
txc_eco,synth_cells,30567
txc_eco,timed_endpoints,36393
txc_eco,wire_length_um,3.31935e+06
