name,figure,value
txe_port,bench_combine_elements_per_cycle,0.9992
txe_port,bench_combine_lanes,1
txe_port,bench_dispatch_flits_per_port_cycle,1
txe_port,bench_dispatch_latency_cycles,12
txe_port,bench_dispatch_two_flit_flits_per_port_cycle,0.9992
txe_port,bench_top8_elements_per_cycle,0.9996
txe_port,cell_area_um2,5642.27
txe_port,core_area_um2,9276.85
txe_port,die_area_um2,9392.09
txe_port,excepted_endpoints,2694
txe_port,exceptions,13
txe_port,hold_slack_ns,0.007636
txe_port,max_delays_ns,0.888
txe_port,period_ns,0.888
txe_port,power_mw,18.1469
txe_port,setup_slack_ns,0.006234
txe_port,synth_cells,32413
txe_port,timed_endpoints,30178
txe_port,wire_length_um,341451
txe_top,bench_combine_elements_per_cycle,0.9992
txe_top,bench_combine_lanes,1
txe_top,bench_dispatch_flits_per_port_cycle,1
txe_top,bench_dispatch_latency_cycles,12
txe_top,bench_dispatch_two_flit_flits_per_port_cycle,0.9992
txe_top,bench_top8_elements_per_cycle,0.9996
txe_top,cell_area_um2,2944.72
txe_top,combine_rate_per_lane,0.9992
txe_top,core_area_um2,98610.3
txe_top,die_area_um2,99090.8
txe_top,excepted_endpoints,186
txe_top,exceptions,19
txe_top,hold_slack_ns,0.003466
txe_top,max_delays_ns,0.888
txe_top,period_ns,0.888
txe_top,power_mw,175.152
txe_top,setup_slack_ns,0.020251
txe_top,synth_cells,14506
txe_top,timed_endpoints,25994
txe_top,top_cells_power_mw,13.4711
txe_top,wire_length_um,200935
