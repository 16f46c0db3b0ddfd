name,figure,value
offload_engine,bench_rx_latency_cycles,8
offload_engine,bench_rx_throughput_pct,100
offload_engine,bench_tx_throughput_pct,100
offload_engine,cell_area_um2,22474.6
offload_engine,core_area_um2,64992.2
offload_engine,die_area_um2,66113.8
offload_engine,excepted_endpoints,10358
offload_engine,exceptions,22
offload_engine,hold_slack_ns,0.009499
offload_engine,max_delays_ns,8.55045
offload_engine,period_ns,0.78125
offload_engine,power_mw,193.356
offload_engine,setup_slack_ns,0.006013
offload_engine,synth_cells,118776
offload_engine,timed_endpoints,129483
offload_engine,wire_length_um,1.3098e+06
offload_engine-patch,bench_rx_latency_cycles,11
offload_engine-patch,bench_rx_throughput_pct,100
offload_engine-patch,bench_tx_throughput_pct,100
offload_engine-patch,cell_area_um2,18721.1
offload_engine-patch,core_area_um2,58530
offload_engine-patch,die_area_um2,59591.4
offload_engine-patch,excepted_endpoints,19912
offload_engine-patch,exceptions,22
offload_engine-patch,hold_slack_ns,0.009942
offload_engine-patch,max_delays_ns,8.55045
offload_engine-patch,period_ns,0.78125
offload_engine-patch,power_mw,184.805
offload_engine-patch,setup_slack_ns,0.010711
offload_engine-patch,synth_cells,103860
offload_engine-patch,timed_endpoints,103885
offload_engine-patch,wire_length_um,1.17376e+06
offload_engine-recovery,bench_rx_latency_cycles,11
offload_engine-recovery,bench_rx_throughput_pct,100
offload_engine-recovery,bench_tx_throughput_pct,100
offload_engine-recovery,cell_area_um2,18733.8
offload_engine-recovery,core_area_um2,58530
offload_engine-recovery,die_area_um2,59591.4
offload_engine-recovery,excepted_endpoints,19916
offload_engine-recovery,exceptions,22
offload_engine-recovery,hold_slack_ns,0.009942
offload_engine-recovery,max_delays_ns,8.55045
offload_engine-recovery,period_ns,0.78125
offload_engine-recovery,power_mw,184.82
offload_engine-recovery,setup_slack_ns,0.010704
offload_engine-recovery,synth_cells,104111
offload_engine-recovery,timed_endpoints,103889
offload_engine-recovery,wire_length_um,1.1791e+06
