name,figure,value
hqs,bench_bist_cycles,5172
hqs,bench_dispatch_mpps,425.17
hqs,bench_push_mpps,425.17
hqs,cell_area_um2,8735.85
hqs,core_area_um2,47038.6
hqs,die_area_um2,48372.9
hqs,excepted_endpoints,9462
hqs,exceptions,13
hqs,hold_slack_ns,0.008233
hqs,max_delays_ns,1.176
hqs,period_ns,1.176
hqs,power_mw,70.7165
hqs,setup_slack_ns,0.01616
hqs,synth_cells,56816
hqs,timed_endpoints,55079
hqs,wire_length_um,749344
hqs-eco1,bench_bist_cycles,5179
hqs-eco1,bench_dispatch_mpps,425.17
hqs-eco1,bench_overrun_window_cycles,4
hqs-eco1,bench_push_mpps,425.17
hqs-eco1,cell_area_um2,8748.61
hqs-eco1,core_area_um2,47038.6
hqs-eco1,die_area_um2,48372.9
hqs-eco1,excepted_endpoints,9750
hqs-eco1,exceptions,15
hqs-eco1,hold_slack_ns,0.0082
hqs-eco1,max_delays_ns,1.176
hqs-eco1,multicycles,3
hqs-eco1,period_ns,1.176
hqs-eco1,power_mw,70.7222
hqs-eco1,setup_slack_ns,0.017273
hqs-eco1,synth_cells,56251
hqs-eco1,timed_endpoints,55079
hqs-eco1,wire_length_um,755704
hqs-eco2,bench_bist_cycles,5179
hqs-eco2,bench_dispatch_mpps,425.17
hqs-eco2,bench_overrun_window_cycles,4
hqs-eco2,bench_push_mpps,425.17
hqs-eco2,cell_area_um2,8749.98
hqs-eco2,core_area_um2,47038.6
hqs-eco2,die_area_um2,48372.9
hqs-eco2,excepted_endpoints,9668
hqs-eco2,exceptions,15
hqs-eco2,hold_slack_ns,0.008208
hqs-eco2,max_delays_ns,1.176
hqs-eco2,multicycles,3
hqs-eco2,period_ns,1.176
hqs-eco2,power_mw,70.7243
hqs-eco2,setup_slack_ns,0.017253
hqs-eco2,synth_cells,57310
hqs-eco2,timed_endpoints,55085
hqs-eco2,wire_length_um,755853
