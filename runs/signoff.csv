name,figure,value
ha_order,bench_cycles,4129
ha_order,bench_order_beats_per_40_cycles,40
ha_order,bench_order_forward_line_per_kcycle,500
ha_order,bench_order_release_to_data_cycles,3
ha_order,cell_area_um2,6445.05
ha_order,core_area_um2,16688.9
ha_order,die_area_um2,17280
ha_order,excepted_endpoints,4
ha_order,exceptions,3
ha_order,hold_slack_ns,0.001703
ha_order,period_ns,1.111
ha_order,power_mw,73.5557
ha_order,setup_slack_ns,0.007945
ha_order,synth_cells,34746
ha_order,timed_endpoints,29710
ha_order,wire_length_um,454650
ha_slice,bench_cycles,8196
ha_slice,bench_slice_ack_to_release_cycles,3
ha_slice,bench_slice_decision_cycles,3
ha_slice,bench_slice_entries,24
ha_slice,cell_area_um2,4306.58
ha_slice,core_area_um2,9753.87
ha_slice,die_area_um2,10212
ha_slice,excepted_endpoints,4
ha_slice,exceptions,3
ha_slice,hold_slack_ns,0.011411
ha_slice,period_ns,1.111
ha_slice,power_mw,21.2657
ha_slice,setup_slack_ns,0.000942
ha_slice,synth_cells,25709
ha_slice,timed_endpoints,19606
ha_slice,wire_length_um,243098
ha_slice_a1,bench_cycles,8196
ha_slice_a1,bench_slice_ack_to_release_cycles,3
ha_slice_a1,bench_slice_decision_cycles,3
ha_slice_a1,bench_slice_entries,24
ha_slice_a1,cell_area_um2,4306.58
ha_slice_a1,core_area_um2,9753.87
ha_slice_a1,die_area_um2,10212
ha_slice_a1,excepted_endpoints,4
ha_slice_a1,exceptions,3
ha_slice_a1,hold_slack_ns,0.011412
ha_slice_a1,period_ns,1.111
ha_slice_a1,power_mw,21.2681
ha_slice_a1,setup_slack_ns,0.000466
ha_slice_a1,synth_cells,25751
ha_slice_a1,timed_endpoints,19612
ha_slice_a1,wire_length_um,243828
ha_top,aspect_ratio,2.09756
ha_top,bench_ack_to_data_cycles,9
ha_top,bench_decision_cycles,6
ha_top,bench_forward_line_per_kcycle,500
ha_top,bench_hdr_per_kcycle,1000
ha_top,bench_line_per_kcycle,500
ha_top,bench_req_per_kcycle,1000
ha_top,cell_area_um2,4678.33
ha_top,core_area_um2,85957.9
ha_top,die_area_um2,88150
ha_top,excepted_endpoints,52
ha_top,exceptions,11
ha_top,hold_slack_ns,0.004761
ha_top,max_delays_ns,11.111
ha_top,period_ns,1.111
ha_top,power_mw,180.027
ha_top,setup_slack_ns,0.024409
ha_top,synth_cells,18024
ha_top,timed_endpoints,23190
ha_top,wire_length_um,588751
ha_top_a1,aspect_ratio,2.09756
ha_top_a1,bench_ack_to_data_cycles,9
ha_top_a1,bench_decision_cycles,6
ha_top_a1,bench_forward_line_per_kcycle,500
ha_top_a1,bench_hdr_per_kcycle,1000
ha_top_a1,bench_line_per_kcycle,500
ha_top_a1,bench_req_per_kcycle,1000
ha_top_a1,cell_area_um2,4678.33
ha_top_a1,core_area_um2,85957.9
ha_top_a1,die_area_um2,88150
ha_top_a1,excepted_endpoints,52
ha_top_a1,exceptions,11
ha_top_a1,hold_slack_ns,0.004798
ha_top_a1,max_delays_ns,11.111
ha_top_a1,period_ns,1.111
ha_top_a1,power_mw,180.037
ha_top_a1,setup_slack_ns,0.024219
ha_top_a1,synth_cells,18025
ha_top_a1,timed_endpoints,23206
ha_top_a1,wire_length_um,590894
