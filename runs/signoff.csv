name,figure,value
echo_channel,bench_cancel_latency_cycles,11
echo_channel,bench_cycles_per_bin,4
echo_channel,cell_area_um2,11139.3
echo_channel,core_area_um2,38841.1
echo_channel,die_area_um2,39697.3
echo_channel,excepted_endpoints,792
echo_channel,exceptions,16
echo_channel,hold_slack_ns,0.009731
echo_channel,max_delays_ns,11.111
echo_channel,period_ns,1.111
echo_channel,power_mw,60.2217
echo_channel,setup_slack_ns,0.000203
echo_channel,synth_cells,75030
echo_channel,timed_endpoints,32182
echo_channel,wire_length_um,500263
echo_tracker,bench_cancel_latency_cycles,11
echo_tracker,bench_cycles_per_bin,4
echo_tracker,cell_area_um2,4972.99
echo_tracker,core_area_um2,286658
echo_tracker,die_area_um2,287848
echo_tracker,excepted_endpoints,1436
echo_tracker,exceptions,16
echo_tracker,hold_slack_ns,0.010628
echo_tracker,max_delays_ns,11.111
echo_tracker,period_ns,1.111
echo_tracker,power_mw,366.852
echo_tracker,setup_slack_ns,0.010277
echo_tracker,synth_cells,20513
echo_tracker,timed_endpoints,21024
echo_tracker,wire_length_um,677939
