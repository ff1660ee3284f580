name,figure,value
misti_fec,bench_flit_cycles,8
misti_fec,bench_full_load_end_ns,6800
misti_fec,bench_full_load_start_ns,800
misti_fec,bench_rx_latency_cycles,10
misti_fec,cell_area_um2,11005.3
misti_fec,core_area_um2,33126.1
misti_fec,die_area_um2,34739.4
misti_fec,excepted_endpoints,1958
misti_fec,exceptions,14
misti_fec,hold_slack_ns,0.004037
misti_fec,max_delays_ns,11
misti_fec,period_ns,1
misti_fec,power_mw,80.4851
misti_fec,setup_slack_ns,0.014287
misti_fec,synth_cells,64408
misti_fec,timed_endpoints,59752
misti_fec,wire_length_um,541882
misti_fec_eco,bench_flit_cycles,8
misti_fec_eco,bench_full_load_end_ns,7345
misti_fec_eco,bench_full_load_start_ns,1345
misti_fec_eco,bench_rx_latency_cycles,10
misti_fec_eco,cell_area_um2,11904.4
misti_fec_eco,core_area_um2,33126.1
misti_fec_eco,die_area_um2,34739.4
misti_fec_eco,excepted_endpoints,2034
misti_fec_eco,exceptions,14
misti_fec_eco,hold_slack_ns,0.004038
misti_fec_eco,max_delays_ns,11
misti_fec_eco,period_ns,1
misti_fec_eco,power_mw,83.4841
misti_fec_eco,setup_slack_ns,0.023194
misti_fec_eco,synth_cells,69511
misti_fec_eco,timed_endpoints,60253
misti_fec_eco,wire_length_um,626260
