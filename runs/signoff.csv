name,figure,value
txc,bench_line_cycles,1935
txc,cell_area_um2,627198
txc,core_area_um2,6.15121e+06
txc,die_area_um2,6.46682e+06
txc,excepted_endpoints,3900
txc,exceptions,18
txc,hold_slack_ns,0.021549
txc,max_delays_ns,99.831
txc,period_ns,12.121
txc,power_mw,120.207
txc,setup_slack_ns,-1.35767
txc,synth_cells,30308
txc,timed_endpoints,29748
txc,wire_length_um,3.32846e+06
