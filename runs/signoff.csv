name,figure,value
lle,bench_nak_replay_cycles,6
lle,bench_rx_cycles_per_flit,8
lle,bench_tx_cycles_per_flit,8
lle,cell_area_um2,10191.6
lle,core_area_um2,45525
lle,die_area_um2,46470.9
lle,excepted_endpoints,784
lle,exceptions,27
lle,hold_slack_ns,0.004687
lle,max_delays_ns,0.8
lle,period_ns,0.941
lle,power_mw,142.416
lle,setup_slack_ns,0.01089
lle,synth_cells,56185
lle,timed_endpoints,44103
lle,wire_length_um,756416
