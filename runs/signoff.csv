name,figure,value
offload_engine,bench_rx_latency_cycles,11
offload_engine,bench_rx_throughput_pct,100
offload_engine,bench_tx_throughput_pct,100
offload_engine,cell_area_um2,18751.2
offload_engine,core_area_um2,56407.1
offload_engine,die_area_um2,57452.2
offload_engine,excepted_endpoints,19904
offload_engine,exceptions,22
offload_engine,hold_slack_ns,0.007924
offload_engine,max_delays_ns,8.55045
offload_engine,period_ns,0.78125
offload_engine,power_mw,185.397
offload_engine,setup_slack_ns,-0.000576
offload_engine,synth_cells,103916
offload_engine,timed_endpoints,103877
offload_engine,wire_length_um,1.16764e+06
