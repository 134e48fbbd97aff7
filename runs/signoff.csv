name,figure,value
acq_tile,bench_pass_cycles,8256
acq_tile,cell_area_um2,442451
acq_tile,core_area_um2,1.56296e+06
acq_tile,die_area_um2,1.58433e+06
acq_tile,excepted_endpoints,0
acq_tile,exceptions,3
acq_tile,hold_slack_ns,0.025513
acq_tile,period_ns,8.333
acq_tile,setup_slack_ns,0.144134
acq_tile,synth_cells,25858
acq_tile,timed_endpoints,19469
acq_tile,wire_length_um,1.24843e+06
