name,figure,value
acq_tile,bench_pass_cycles,8256
acq_tile,cell_area_um2,341011
acq_tile,core_area_um2,1.56089e+06
acq_tile,die_area_um2,1.58234e+06
acq_tile,excepted_endpoints,0
acq_tile,exceptions,3
acq_tile,hold_slack_ns,0.051701
acq_tile,period_ns,8.333
acq_tile,power_mw,28.7538
acq_tile,setup_slack_ns,0.341691
acq_tile,synth_cells,16427
acq_tile,timed_endpoints,19469
acq_tile,wire_length_um,939093
mendipite_acq,bench_pass_cycles,8256
mendipite_acq,cell_area_um2,356237
mendipite_acq,core_area_um2,8.83669e+06
mendipite_acq,die_area_um2,8.89796e+06
mendipite_acq,excepted_endpoints,292
mendipite_acq,exceptions,17
mendipite_acq,hold_slack_ns,0.052251
mendipite_acq,max_delays_ns,48.333
mendipite_acq,period_ns,8.333
mendipite_acq,power_mw,132.656
mendipite_acq,setup_slack_ns,0.168876
mendipite_acq,synth_cells,16224
mendipite_acq,timed_endpoints,16126
mendipite_acq,wire_length_um,1.6662e+06
mendipite_acq_eco,bench_pass_cycles,8256
mendipite_acq_eco,cell_area_um2,359177
mendipite_acq_eco,core_area_um2,8.83669e+06
mendipite_acq_eco,die_area_um2,8.89796e+06
mendipite_acq_eco,excepted_endpoints,292
mendipite_acq_eco,exceptions,17
mendipite_acq_eco,hold_slack_ns,0.0353
mendipite_acq_eco,max_delays_ns,48.333
mendipite_acq_eco,period_ns,8.333
mendipite_acq_eco,power_mw,132.836
mendipite_acq_eco,setup_slack_ns,0.112137
mendipite_acq_eco,synth_cells,16209
mendipite_acq_eco,timed_endpoints,16189
mendipite_acq_eco,wire_length_um,1.7331e+06
