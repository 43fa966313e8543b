name,figure,value
acq_engine,bench_cycles_per_offset,192
acq_engine,cell_area_um2,14626.1
acq_engine,core_area_um2,85067
acq_engine,die_area_um2,87674.1
acq_engine,excepted_endpoints,4
acq_engine,exceptions,5
acq_engine,hold_slack_ns,0.006915
acq_engine,max_delays_ns,0.678168
acq_engine,period_ns,0.678168
acq_engine,power_mw,86.5948
acq_engine,setup_slack_ns,0.021244
acq_engine,synth_cells,71684
acq_engine,timed_endpoints,106003
acq_engine,wire_length_um,1.09322e+06
