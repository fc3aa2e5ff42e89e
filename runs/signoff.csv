name,figure,value
ssf,bench_issue_cycles,6
ssf,bench_oneway_read_gbps,35.2
ssf,bench_oneway_write_gbps,35.2
ssf,bench_read_gbps,33.96
ssf,bench_reject_cycles,6
ssf,bench_return_cycles,3
ssf,bench_write_gbps,33.64
ssf,cell_area_um2,14842.7
ssf,core_area_um2,35540.3
ssf,die_area_um2,37221.3
ssf,excepted_endpoints,0
ssf,exceptions,3
ssf,hold_slack_ns,0.005021
ssf,period_ns,0.909
ssf,power_mw,170.833
ssf,setup_slack_ns,0.010075
ssf,synth_cells,92123
ssf,timed_endpoints,91671
ssf,wire_length_um,798729
