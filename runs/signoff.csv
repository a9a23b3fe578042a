name,figure,value
pulpit_vlsu,bench_bounces,0
pulpit_vlsu,bench_credit_return_cycles,6
pulpit_vlsu,bench_cycles,9108
pulpit_vlsu,bench_load_elements_per_cycle,8
pulpit_vlsu,bench_load_latency_cycles,24
pulpit_vlsu,bench_ordering_strips_axpy_80_elements_per_cycle,8
pulpit_vlsu,bench_ordering_strips_axpy_80_idle_cycles,0
pulpit_vlsu,bench_ordering_strips_axpy_80_wait_events,0
pulpit_vlsu,bench_ordering_strips_store_1024_elements_per_cycle,8
pulpit_vlsu,bench_ordering_strips_store_1024_idle_cycles,0
pulpit_vlsu,bench_ordering_strips_store_1024_wait_events,0
pulpit_vlsu,bench_ordering_strips_store_128_elements_per_cycle,8
pulpit_vlsu,bench_ordering_strips_store_128_idle_cycles,0
pulpit_vlsu,bench_ordering_strips_store_128_wait_events,0
pulpit_vlsu,bench_ordering_strips_store_80_elements_per_cycle,8
pulpit_vlsu,bench_ordering_strips_store_80_idle_cycles,0
pulpit_vlsu,bench_ordering_strips_store_80_wait_events,0
pulpit_vlsu,bench_r2_load_elements_due_with_store,96
pulpit_vlsu,bench_spaced_load_elements_per_cycle,8
pulpit_vlsu,bench_spaced_store_elements_per_cycle,8
pulpit_vlsu,bench_starved_load_cycles,24
pulpit_vlsu,bench_store_bank_elements_per_cycle,8
pulpit_vlsu,bench_store_elements_per_cycle,8
pulpit_vlsu,bench_store_lane_elements_per_cycle,8
pulpit_vlsu,bench_strips_axpy_1024_elements_per_cycle,8
pulpit_vlsu,bench_strips_axpy_1024_idle_cycles,0
pulpit_vlsu,bench_strips_axpy_1024_wait_events,0
pulpit_vlsu,bench_strips_axpy_80_elements_per_cycle,8
pulpit_vlsu,bench_strips_axpy_80_idle_cycles,0
pulpit_vlsu,bench_strips_axpy_80_wait_events,0
pulpit_vlsu,bench_strips_load_1024_elements_per_cycle,8
pulpit_vlsu,bench_strips_load_1024_idle_cycles,0
pulpit_vlsu,bench_strips_load_1024_wait_events,0
pulpit_vlsu,bench_strips_load_80_elements_per_cycle,8
pulpit_vlsu,bench_strips_load_80_idle_cycles,0
pulpit_vlsu,bench_strips_load_80_wait_events,0
pulpit_vlsu,bench_strips_store_1024_elements_per_cycle,8
pulpit_vlsu,bench_strips_store_1024_idle_cycles,0
pulpit_vlsu,bench_strips_store_1024_wait_events,0
pulpit_vlsu,bench_strips_store_80_elements_per_cycle,8
pulpit_vlsu,bench_strips_store_80_idle_cycles,0
pulpit_vlsu,bench_strips_store_80_wait_events,0
pulpit_vlsu,cell_area_um2,2616.12
pulpit_vlsu,core_area_um2,152124
pulpit_vlsu,die_area_um2,152351
pulpit_vlsu,excepted_endpoints,820
pulpit_vlsu,exceptions,15
pulpit_vlsu,hold_slack_ns,0.004032
pulpit_vlsu,max_delays_ns,0.937
pulpit_vlsu,period_ns,0.937
pulpit_vlsu,power_mw,185.157
pulpit_vlsu,setup_slack_ns,0.031705
pulpit_vlsu,synth_cells,13536
pulpit_vlsu,timed_endpoints,48428
pulpit_vlsu,wire_length_um,212699
pulpit_vlsu_tall,bench_bounces,0
pulpit_vlsu_tall,bench_credit_return_cycles,6
pulpit_vlsu_tall,bench_cycles,5191
pulpit_vlsu_tall,bench_load_elements_per_cycle,7.374
pulpit_vlsu_tall,bench_load_latency_cycles,24
pulpit_vlsu_tall,bench_starved_load_cycles,46
pulpit_vlsu_tall,bench_store_bank_elements_per_cycle,7.894
pulpit_vlsu_tall,bench_store_elements_per_cycle,7.894
pulpit_vlsu_tall,bench_store_lane_elements_per_cycle,8
pulpit_vlsu_tall,cell_area_um2,2726.3
pulpit_vlsu_tall,core_area_um2,116985
pulpit_vlsu_tall,die_area_um2,116985
pulpit_vlsu_tall,excepted_endpoints,820
pulpit_vlsu_tall,exceptions,15
pulpit_vlsu_tall,hold_slack_ns,0.007763
pulpit_vlsu_tall,max_delays_ns,0.937
pulpit_vlsu_tall,period_ns,0.937
pulpit_vlsu_tall,power_mw,175.324
pulpit_vlsu_tall,setup_slack_ns,0.007081
pulpit_vlsu_tall,synth_cells,12949
pulpit_vlsu_tall,timed_endpoints,47644
pulpit_vlsu_tall,wire_length_um,200657
vlsu_slice,bench_bounces,0
vlsu_slice,bench_credit_return_cycles,6
vlsu_slice,bench_cycles,9108
vlsu_slice,bench_load_elements_per_cycle,8
vlsu_slice,bench_load_latency_cycles,24
vlsu_slice,bench_ordering_strips_axpy_80_elements_per_cycle,8
vlsu_slice,bench_ordering_strips_axpy_80_idle_cycles,0
vlsu_slice,bench_ordering_strips_axpy_80_wait_events,0
vlsu_slice,bench_ordering_strips_store_1024_elements_per_cycle,8
vlsu_slice,bench_ordering_strips_store_1024_idle_cycles,0
vlsu_slice,bench_ordering_strips_store_1024_wait_events,0
vlsu_slice,bench_ordering_strips_store_128_elements_per_cycle,8
vlsu_slice,bench_ordering_strips_store_128_idle_cycles,0
vlsu_slice,bench_ordering_strips_store_128_wait_events,0
vlsu_slice,bench_ordering_strips_store_80_elements_per_cycle,8
vlsu_slice,bench_ordering_strips_store_80_idle_cycles,0
vlsu_slice,bench_ordering_strips_store_80_wait_events,0
vlsu_slice,bench_r2_load_elements_due_with_store,96
vlsu_slice,bench_spaced_load_elements_per_cycle,8
vlsu_slice,bench_spaced_store_elements_per_cycle,8
vlsu_slice,bench_starved_load_cycles,24
vlsu_slice,bench_store_bank_elements_per_cycle,8
vlsu_slice,bench_store_elements_per_cycle,8
vlsu_slice,bench_store_lane_elements_per_cycle,8
vlsu_slice,bench_strips_axpy_1024_elements_per_cycle,8
vlsu_slice,bench_strips_axpy_1024_idle_cycles,0
vlsu_slice,bench_strips_axpy_1024_wait_events,0
vlsu_slice,bench_strips_axpy_80_elements_per_cycle,8
vlsu_slice,bench_strips_axpy_80_idle_cycles,0
vlsu_slice,bench_strips_axpy_80_wait_events,0
vlsu_slice,bench_strips_load_1024_elements_per_cycle,8
vlsu_slice,bench_strips_load_1024_idle_cycles,0
vlsu_slice,bench_strips_load_1024_wait_events,0
vlsu_slice,bench_strips_load_80_elements_per_cycle,8
vlsu_slice,bench_strips_load_80_idle_cycles,0
vlsu_slice,bench_strips_load_80_wait_events,0
vlsu_slice,bench_strips_store_1024_elements_per_cycle,8
vlsu_slice,bench_strips_store_1024_idle_cycles,0
vlsu_slice,bench_strips_store_1024_wait_events,0
vlsu_slice,bench_strips_store_80_elements_per_cycle,8
vlsu_slice,bench_strips_store_80_idle_cycles,0
vlsu_slice,bench_strips_store_80_wait_events,0
vlsu_slice,cell_area_um2,7818.7
vlsu_slice,core_area_um2,17466.3
vlsu_slice,die_area_um2,17747.8
vlsu_slice,excepted_endpoints,0
vlsu_slice,exceptions,3
vlsu_slice,hold_slack_ns,0.002271
vlsu_slice,period_ns,0.937
vlsu_slice,power_mw,22.6628
vlsu_slice,setup_slack_ns,0.003764
vlsu_slice,synth_cells,32159
vlsu_slice,timed_endpoints,45826
vlsu_slice,wire_length_um,586636
vlsu_slice_tall,bench_bounces,0
vlsu_slice_tall,bench_credit_return_cycles,6
vlsu_slice_tall,bench_cycles,5191
vlsu_slice_tall,bench_load_elements_per_cycle,7.374
vlsu_slice_tall,bench_load_latency_cycles,24
vlsu_slice_tall,bench_starved_load_cycles,46
vlsu_slice_tall,bench_store_bank_elements_per_cycle,7.894
vlsu_slice_tall,bench_store_elements_per_cycle,7.894
vlsu_slice_tall,bench_store_lane_elements_per_cycle,8
vlsu_slice_tall,cell_area_um2,5489.11
vlsu_slice_tall,core_area_um2,12785.1
vlsu_slice_tall,die_area_um2,13024.4
vlsu_slice_tall,excepted_endpoints,0
vlsu_slice_tall,exceptions,3
vlsu_slice_tall,hold_slack_ns,0.006811
vlsu_slice_tall,period_ns,0.937
vlsu_slice_tall,power_mw,21.2469
vlsu_slice_tall,setup_slack_ns,0.00761
vlsu_slice_tall,synth_cells,22705
vlsu_slice_tall,timed_endpoints,33956
vlsu_slice_tall,wire_length_um,411434
