name,figure,value
bank,bench_fill_lines_per_kcycle,1000
bank,bench_lookup_latency_cycles,7
bank,cell_area_um2,4686.01
bank,core_area_um2,15965.7
bank,die_area_um2,17076.1
bank,excepted_endpoints,824
bank,exceptions,12
bank,hold_slack_ns,0.009162
bank,max_delays_ns,10.8695
bank,period_ns,0.8695
bank,power_mw,31.4524
bank,setup_slack_ns,0.090123
bank,synth_cells,23646
bank,timed_endpoints,25298
bank,wire_length_um,257598
bank_eco,bench_fill_lines_per_kcycle,1000
bank_eco,bench_lookup_latency_cycles,7
bank_eco,cell_area_um2,4701.25
bank_eco,core_area_um2,15965.7
bank_eco,die_area_um2,17076.1
bank_eco,excepted_endpoints,824
bank_eco,exceptions,12
bank_eco,hold_slack_ns,0.009778
bank_eco,max_delays_ns,10.8695
bank_eco,period_ns,0.8695
bank_eco,power_mw,31.486
bank_eco,setup_slack_ns,0.024321
bank_eco,synth_cells,23646
bank_eco,timed_endpoints,25298
bank_eco,wire_length_um,258792
top,bench_fill_lines_per_kcycle,1000
top,bench_lookup_latency_cycles,7
top,cell_area_um2,7469.8
top,core_area_um2,155719
top,die_area_um2,157464
top,excepted_endpoints,1244
top,exceptions,15
top,hold_slack_ns,0.007438
top,max_delays_ns,10.8695
top,period_ns,0.8695
top,power_mw,187.234
top,setup_slack_ns,0.053464
top,synth_cells,28925
top,timed_endpoints,56640
top,wire_length_um,851439
top_eco,bench_fill_lines_per_kcycle,1000
top_eco,bench_lookup_latency_cycles,7
top_eco,cell_area_um2,7510.96
top_eco,core_area_um2,155719
top_eco,die_area_um2,157464
top_eco,excepted_endpoints,1244
top_eco,exceptions,15
top_eco,hold_slack_ns,0.006726
top_eco,max_delays_ns,10.8695
top_eco,period_ns,0.8695
top_eco,power_mw,187.662
top_eco,setup_slack_ns,0.018217
top_eco,synth_cells,28925
top_eco,timed_endpoints,56640
top_eco,wire_length_um,852434
