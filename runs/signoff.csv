name,figure,value
acq_tile,bench_pass_cycles,8256
acq_tile,cell_area_um2,446199
acq_tile,core_area_um2,1.56089e+06
acq_tile,die_area_um2,1.58234e+06
acq_tile,excepted_endpoints,0
acq_tile,exceptions,3
acq_tile,hold_slack_ns,0.081751
acq_tile,period_ns,8.333
acq_tile,power_mw,35.8071
acq_tile,setup_slack_ns,0.243634
acq_tile,synth_cells,25738
acq_tile,timed_endpoints,19469
acq_tile,wire_length_um,1.33464e+06
