name,figure,value
txc,bench_line_cycles,1935
txc,cell_area_um2,597439
txc,core_area_um2,6.15121e+06
txc,die_area_um2,6.46682e+06
txc,excepted_endpoints,4096
txc,exceptions,18
txc,hold_slack_ns,0.050839
txc,max_delays_ns,99.831
txc,period_ns,12.121
txc,power_mw,127.964
txc,setup_slack_ns,0.107772
txc,synth_cells,30563
txc,timed_endpoints,36308
txc,wire_length_um,3.31405e+06
txc_eco,bench_line_cycles,1935
txc_eco,cell_area_um2,599110
txc_eco,core_area_um2,6.15121e+06
txc_eco,die_area_um2,6.46682e+06
txc_eco,excepted_endpoints,4112
txc_eco,exceptions,18
txc_eco,hold_slack_ns,0.013537
txc_eco,max_delays_ns,99.831
txc_eco,period_ns,12.121
txc_eco,power_mw,127.919
txc_eco,setup_slack_ns,0.10607
txc_eco,synth_cells,30567
txc_eco,timed_endpoints,36409
txc_eco,wire_length_um,3.3262e+06
