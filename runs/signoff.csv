name,figure,value
acq_engine,bench_cycles_per_offset,192
acq_engine,cell_area_um2,14185.6
acq_engine,core_area_um2,85067
acq_engine,die_area_um2,87674.1
acq_engine,excepted_endpoints,4
acq_engine,exceptions,6
acq_engine,hold_slack_ns,0.005036
acq_engine,max_delays_ns,0.678168
acq_engine,period_ns,0.678168
acq_engine,power_mw,101.947
acq_engine,setup_slack_ns,0.026532
acq_engine,synth_cells,74389
acq_engine,timed_endpoints,85549
acq_engine,wire_length_um,977552
