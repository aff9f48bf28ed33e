name,figure,value
rse_slice,bench_burst_issue_cycles,53
rse_slice,bench_commit_inflight_spills,6
rse_slice,bench_cycles,5768
rse_slice,bench_fill_buffer_peak,13
rse_slice,bench_fill_handles_in_use,255
rse_slice,bench_fill_queue_peak,63
rse_slice,bench_idle_from_ns,179.9
rse_slice,bench_idle_to_ns,3035.9
rse_slice,bench_intake_rate_pct,100
rse_slice,bench_period_plain_grants,250
rse_slice,bench_plain_grants,84
rse_slice,bench_rejoin_latency_cycles,5
rse_slice,bench_rejoins,3380
rse_slice,bench_reserve_floor_slots,163
rse_slice,bench_reserve_grants,1428
rse_slice,bench_slice_rate_pct,100
rse_slice,bench_spills,3380
rse_slice,bench_workload_from_ns,309.4
rse_slice,bench_workload_to_ns,4403
rse_slice,cell_area_um2,9155.07
rse_slice,core_area_um2,23408.9
rse_slice,die_area_um2,24084.6
rse_slice,excepted_endpoints,4
rse_slice,exceptions,6
rse_slice,hold_slack_ns,0.002738
rse_slice,max_delays_ns,0.4
rse_slice,period_ns,0.952
rse_slice,power_mw,54.7061
rse_slice,setup_slack_ns,0.032597
rse_slice,synth_cells,41967
rse_slice,timed_endpoints,59208
rse_slice,wire_length_um,661995
rse_slice_1100,bench_burst_issue_cycles,53
rse_slice_1100,bench_commit_inflight_spills,7
rse_slice_1100,bench_cycles,5826
rse_slice_1100,bench_errors_landing_slice2_cycles,8
rse_slice_1100,bench_fill_buffer_peak,13
rse_slice_1100,bench_fill_handles_in_use,255
rse_slice_1100,bench_fill_queue_peak,63
rse_slice_1100,bench_idle_from_ns,176.5
rse_slice_1100,bench_idle_to_ns,2906.5
rse_slice_1100,bench_intake_rate_pct,100
rse_slice_1100,bench_period_plain_grants,250
rse_slice_1100,bench_plain_grants,82
rse_slice_1100,bench_rejoin_latency_cycles,5
rse_slice_1100,bench_rejoins,3380
rse_slice_1100,bench_reserve_floor_slots,162
rse_slice_1100,bench_reserve_grants,1427
rse_slice_1100,bench_slice_rate_pct,100
rse_slice_1100,bench_spills,3380
rse_slice_1100,bench_workload_from_ns,300.3
rse_slice_1100,bench_workload_to_ns,4213.3
rse_slice_1100,cell_area_um2,9174.51
rse_slice_1100,core_area_um2,23408.9
rse_slice_1100,die_area_um2,24084.6
rse_slice_1100,excepted_endpoints,4
rse_slice_1100,exceptions,6
rse_slice_1100,hold_slack_ns,0.001087
rse_slice_1100,max_delays_ns,0.4
rse_slice_1100,period_ns,0.909
rse_slice_1100,power_mw,57.3121
rse_slice_1100,setup_slack_ns,0.036709
rse_slice_1100,synth_cells,42601
rse_slice_1100,timed_endpoints,59208
rse_slice_1100,wire_length_um,650813
rse_slice_1100_floor,bench_burst_issue_cycles,53
rse_slice_1100_floor,bench_commit_inflight_spills,7
rse_slice_1100_floor,bench_cycles,5826
rse_slice_1100_floor,bench_errors_landing_slice2_cycles,8
rse_slice_1100_floor,bench_fill_buffer_peak,13
rse_slice_1100_floor,bench_fill_handles_in_use,255
rse_slice_1100_floor,bench_fill_queue_peak,63
rse_slice_1100_floor,bench_floor_slice_second_header_share_pct,25
rse_slice_1100_floor,bench_floor_slice_second_issuable_decisions,256
rse_slice_1100_floor,bench_floor_slice_second_issue_offset,4
rse_slice_1100_floor,bench_floor_slice_second_longest_passover,3
rse_slice_1100_floor,bench_floor_slice_third_header_share_pct,25
rse_slice_1100_floor,bench_floor_slice_third_issuable_decisions,384
rse_slice_1100_floor,bench_floor_slice_third_issue_offset,4
rse_slice_1100_floor,bench_floor_slice_third_longest_passover,3
rse_slice_1100_floor,bench_floor_top_second_header_share_pct,25
rse_slice_1100_floor,bench_floor_top_second_issuable_decisions,256
rse_slice_1100_floor,bench_floor_top_second_issue_offset,5
rse_slice_1100_floor,bench_floor_top_second_longest_passover,3
rse_slice_1100_floor,bench_floor_top_third_header_share_pct,25
rse_slice_1100_floor,bench_floor_top_third_issuable_decisions,384
rse_slice_1100_floor,bench_floor_top_third_issue_offset,5
rse_slice_1100_floor,bench_floor_top_third_longest_passover,3
rse_slice_1100_floor,bench_idle_from_ns,176.5
rse_slice_1100_floor,bench_idle_to_ns,2906.5
rse_slice_1100_floor,bench_intake_rate_pct,100
rse_slice_1100_floor,bench_period_plain_grants,250
rse_slice_1100_floor,bench_plain_grants,82
rse_slice_1100_floor,bench_rejoin_latency_cycles,5
rse_slice_1100_floor,bench_rejoins,3380
rse_slice_1100_floor,bench_reserve_floor_slots,162
rse_slice_1100_floor,bench_reserve_grants,1421
rse_slice_1100_floor,bench_slice_rate_pct,100
rse_slice_1100_floor,bench_spills,3380
rse_slice_1100_floor,bench_workload_from_ns,300.3
rse_slice_1100_floor,bench_workload_to_ns,4213.3
rse_slice_1100_floor,cell_area_um2,9175.11
rse_slice_1100_floor,core_area_um2,23408.9
rse_slice_1100_floor,die_area_um2,24084.6
rse_slice_1100_floor,excepted_endpoints,4
rse_slice_1100_floor,exceptions,6
rse_slice_1100_floor,hold_slack_ns,0.001087
rse_slice_1100_floor,max_delays_ns,0.4
rse_slice_1100_floor,period_ns,0.909
rse_slice_1100_floor,power_mw,57.1515
rse_slice_1100_floor,setup_slack_ns,0.022063
rse_slice_1100_floor,synth_cells,42524
rse_slice_1100_floor,timed_endpoints,59208
rse_slice_1100_floor,wire_length_um,650874
rse_slice_1100_recovered,bench_burst_issue_cycles,53
rse_slice_1100_recovered,bench_commit_inflight_spills,7
rse_slice_1100_recovered,bench_cycles,5826
rse_slice_1100_recovered,bench_errors_landing_slice2_cycles,8
rse_slice_1100_recovered,bench_fill_buffer_peak,13
rse_slice_1100_recovered,bench_fill_handles_in_use,255
rse_slice_1100_recovered,bench_fill_queue_peak,63
rse_slice_1100_recovered,bench_idle_from_ns,176.5
rse_slice_1100_recovered,bench_idle_to_ns,2906.5
rse_slice_1100_recovered,bench_intake_rate_pct,100
rse_slice_1100_recovered,bench_period_plain_grants,250
rse_slice_1100_recovered,bench_plain_grants,82
rse_slice_1100_recovered,bench_rejoin_latency_cycles,5
rse_slice_1100_recovered,bench_rejoins,3380
rse_slice_1100_recovered,bench_reserve_floor_slots,162
rse_slice_1100_recovered,bench_reserve_grants,1427
rse_slice_1100_recovered,bench_slice_rate_pct,100
rse_slice_1100_recovered,bench_spills,3380
rse_slice_1100_recovered,bench_workload_from_ns,300.3
rse_slice_1100_recovered,bench_workload_to_ns,4213.3
rse_slice_1100_recovered,cell_area_um2,9174.51
rse_slice_1100_recovered,core_area_um2,23408.9
rse_slice_1100_recovered,die_area_um2,24084.6
rse_slice_1100_recovered,excepted_endpoints,4
rse_slice_1100_recovered,exceptions,6
rse_slice_1100_recovered,hold_slack_ns,0.001087
rse_slice_1100_recovered,max_delays_ns,0.4
rse_slice_1100_recovered,period_ns,0.909
rse_slice_1100_recovered,power_mw,57.1513
rse_slice_1100_recovered,setup_slack_ns,0.022063
rse_slice_1100_recovered,synth_cells,42601
rse_slice_1100_recovered,timed_endpoints,59208
rse_slice_1100_recovered,wire_length_um,650813
rse_slice_eco,bench_burst_issue_cycles,53
rse_slice_eco,bench_commit_inflight_spills,6
rse_slice_eco,bench_cycles,5768
rse_slice_eco,bench_errors_landing_slice2_cycles,9
rse_slice_eco,bench_fill_buffer_peak,13
rse_slice_eco,bench_fill_handles_in_use,255
rse_slice_eco,bench_fill_queue_peak,63
rse_slice_eco,bench_idle_from_ns,179
rse_slice_eco,bench_idle_to_ns,3035
rse_slice_eco,bench_intake_rate_pct,100
rse_slice_eco,bench_period_plain_grants,250
rse_slice_eco,bench_plain_grants,79
rse_slice_eco,bench_rejoin_latency_cycles,5
rse_slice_eco,bench_rejoins,3380
rse_slice_eco,bench_reserve_floor_slots,162
rse_slice_eco,bench_reserve_grants,1431
rse_slice_eco,bench_slice_rate_pct,100
rse_slice_eco,bench_spills,3380
rse_slice_eco,bench_workload_from_ns,308.4
rse_slice_eco,bench_workload_to_ns,4402
rse_slice_eco,cell_area_um2,9189.34
rse_slice_eco,core_area_um2,23408.9
rse_slice_eco,die_area_um2,24084.6
rse_slice_eco,excepted_endpoints,4
rse_slice_eco,exceptions,6
rse_slice_eco,hold_slack_ns,0.002739
rse_slice_eco,max_delays_ns,0.4
rse_slice_eco,period_ns,0.952
rse_slice_eco,power_mw,54.71
rse_slice_eco,setup_slack_ns,0.031323
rse_slice_eco,synth_cells,42443
rse_slice_eco,timed_endpoints,59208
rse_slice_eco,wire_length_um,665172
rse_top,bench_burst_issue_cycles,53
rse_top,bench_commit_inflight_spills,6
rse_top,bench_cycles,5768
rse_top,bench_fill_buffer_peak,13
rse_top,bench_fill_handles_in_use,255
rse_top,bench_fill_queue_peak,63
rse_top,bench_idle_from_ns,179.9
rse_top,bench_idle_to_ns,3035.9
rse_top,bench_intake_rate_pct,100
rse_top,bench_period_plain_grants,250
rse_top,bench_plain_grants,84
rse_top,bench_rejoin_latency_cycles,5
rse_top,bench_rejoins,3380
rse_top,bench_reserve_floor_slots,163
rse_top,bench_reserve_grants,1428
rse_top,bench_slice_rate_pct,100
rse_top,bench_spills,3380
rse_top,bench_workload_from_ns,309.4
rse_top,bench_workload_to_ns,4403
rse_top,cell_area_um2,7695.11
rse_top,core_area_um2,272209
rse_top,die_area_um2,272653
rse_top,excepted_endpoints,1052
rse_top,exceptions,9
rse_top,hold_slack_ns,0.005091
rse_top,max_delays_ns,2.852
rse_top,period_ns,0.952
rse_top,power_mw,465.141
rse_top,setup_slack_ns,0.050561
rse_top,synth_cells,20369
rse_top,timed_endpoints,82393
rse_top,wire_length_um,1.85413e+06
rse_top_1100,bench_burst_issue_cycles,53
rse_top_1100,bench_commit_inflight_spills,7
rse_top_1100,bench_cycles,5826
rse_top_1100,bench_errors_landing_slice2_cycles,8
rse_top_1100,bench_fill_buffer_peak,13
rse_top_1100,bench_fill_handles_in_use,255
rse_top_1100,bench_fill_queue_peak,63
rse_top_1100,bench_idle_from_ns,176.5
rse_top_1100,bench_idle_to_ns,2906.5
rse_top_1100,bench_intake_rate_pct,100
rse_top_1100,bench_period_plain_grants,250
rse_top_1100,bench_plain_grants,82
rse_top_1100,bench_rejoin_latency_cycles,5
rse_top_1100,bench_rejoins,3380
rse_top_1100,bench_reserve_floor_slots,162
rse_top_1100,bench_reserve_grants,1427
rse_top_1100,bench_slice_rate_pct,100
rse_top_1100,bench_spills,3380
rse_top_1100,bench_workload_from_ns,300.3
rse_top_1100,bench_workload_to_ns,4213.3
rse_top_1100,cell_area_um2,7922.47
rse_top_1100,core_area_um2,272209
rse_top_1100,die_area_um2,272653
rse_top_1100,excepted_endpoints,1052
rse_top_1100,exceptions,9
rse_top_1100,hold_slack_ns,0.003646
rse_top_1100,max_delays_ns,2.809
rse_top_1100,period_ns,0.909
rse_top_1100,power_mw,490.973
rse_top_1100,setup_slack_ns,0.055523
rse_top_1100,synth_cells,20447
rse_top_1100,timed_endpoints,82393
rse_top_1100,wire_length_um,1.88512e+06
rse_top_1100_floor,bench_burst_issue_cycles,53
rse_top_1100_floor,bench_commit_inflight_spills,7
rse_top_1100_floor,bench_cycles,5826
rse_top_1100_floor,bench_errors_landing_slice2_cycles,8
rse_top_1100_floor,bench_fill_buffer_peak,13
rse_top_1100_floor,bench_fill_handles_in_use,255
rse_top_1100_floor,bench_fill_queue_peak,63
rse_top_1100_floor,bench_floor_slice_second_header_share_pct,25
rse_top_1100_floor,bench_floor_slice_second_issuable_decisions,256
rse_top_1100_floor,bench_floor_slice_second_issue_offset,4
rse_top_1100_floor,bench_floor_slice_second_longest_passover,3
rse_top_1100_floor,bench_floor_slice_third_header_share_pct,25
rse_top_1100_floor,bench_floor_slice_third_issuable_decisions,384
rse_top_1100_floor,bench_floor_slice_third_issue_offset,4
rse_top_1100_floor,bench_floor_slice_third_longest_passover,3
rse_top_1100_floor,bench_floor_top_second_header_share_pct,25
rse_top_1100_floor,bench_floor_top_second_issuable_decisions,256
rse_top_1100_floor,bench_floor_top_second_issue_offset,5
rse_top_1100_floor,bench_floor_top_second_longest_passover,3
rse_top_1100_floor,bench_floor_top_third_header_share_pct,25
rse_top_1100_floor,bench_floor_top_third_issuable_decisions,384
rse_top_1100_floor,bench_floor_top_third_issue_offset,5
rse_top_1100_floor,bench_floor_top_third_longest_passover,3
rse_top_1100_floor,bench_idle_from_ns,176.5
rse_top_1100_floor,bench_idle_to_ns,2906.5
rse_top_1100_floor,bench_intake_rate_pct,100
rse_top_1100_floor,bench_period_plain_grants,250
rse_top_1100_floor,bench_plain_grants,82
rse_top_1100_floor,bench_rejoin_latency_cycles,5
rse_top_1100_floor,bench_rejoins,3380
rse_top_1100_floor,bench_reserve_floor_slots,162
rse_top_1100_floor,bench_reserve_grants,1421
rse_top_1100_floor,bench_slice_rate_pct,100
rse_top_1100_floor,bench_spills,3380
rse_top_1100_floor,bench_workload_from_ns,300.3
rse_top_1100_floor,bench_workload_to_ns,4213.3
rse_top_1100_floor,cell_area_um2,7922.47
rse_top_1100_floor,core_area_um2,272209
rse_top_1100_floor,die_area_um2,272653
rse_top_1100_floor,excepted_endpoints,1052
rse_top_1100_floor,exceptions,9
rse_top_1100_floor,hold_slack_ns,0.003549
rse_top_1100_floor,max_delays_ns,2.809
rse_top_1100_floor,period_ns,0.909
rse_top_1100_floor,power_mw,485.569
rse_top_1100_floor,setup_slack_ns,0.017147
rse_top_1100_floor,synth_cells,20447
rse_top_1100_floor,timed_endpoints,82393
rse_top_1100_floor,wire_length_um,1.88512e+06
rse_top_1100_recovered,bench_burst_issue_cycles,53
rse_top_1100_recovered,bench_commit_inflight_spills,7
rse_top_1100_recovered,bench_cycles,5826
rse_top_1100_recovered,bench_errors_landing_slice2_cycles,8
rse_top_1100_recovered,bench_fill_buffer_peak,13
rse_top_1100_recovered,bench_fill_handles_in_use,255
rse_top_1100_recovered,bench_fill_queue_peak,63
rse_top_1100_recovered,bench_idle_from_ns,176.5
rse_top_1100_recovered,bench_idle_to_ns,2906.5
rse_top_1100_recovered,bench_intake_rate_pct,100
rse_top_1100_recovered,bench_period_plain_grants,250
rse_top_1100_recovered,bench_plain_grants,82
rse_top_1100_recovered,bench_rejoin_latency_cycles,5
rse_top_1100_recovered,bench_rejoins,3380
rse_top_1100_recovered,bench_reserve_floor_slots,162
rse_top_1100_recovered,bench_reserve_grants,1427
rse_top_1100_recovered,bench_slice_rate_pct,100
rse_top_1100_recovered,bench_spills,3380
rse_top_1100_recovered,bench_workload_from_ns,300.3
rse_top_1100_recovered,bench_workload_to_ns,4213.3
rse_top_1100_recovered,cell_area_um2,7922.47
rse_top_1100_recovered,core_area_um2,272209
rse_top_1100_recovered,die_area_um2,272653
rse_top_1100_recovered,excepted_endpoints,1052
rse_top_1100_recovered,exceptions,9
rse_top_1100_recovered,hold_slack_ns,0.003549
rse_top_1100_recovered,max_delays_ns,2.809
rse_top_1100_recovered,period_ns,0.909
rse_top_1100_recovered,power_mw,485.568
rse_top_1100_recovered,setup_slack_ns,0.017147
rse_top_1100_recovered,synth_cells,20447
rse_top_1100_recovered,timed_endpoints,82393
rse_top_1100_recovered,wire_length_um,1.88512e+06
rse_top_eco,bench_burst_issue_cycles,53
rse_top_eco,bench_commit_inflight_spills,6
rse_top_eco,bench_cycles,5768
rse_top_eco,bench_errors_landing_slice2_cycles,9
rse_top_eco,bench_fill_buffer_peak,13
rse_top_eco,bench_fill_handles_in_use,255
rse_top_eco,bench_fill_queue_peak,63
rse_top_eco,bench_idle_from_ns,179
rse_top_eco,bench_idle_to_ns,3035
rse_top_eco,bench_intake_rate_pct,100
rse_top_eco,bench_period_plain_grants,250
rse_top_eco,bench_plain_grants,79
rse_top_eco,bench_rejoin_latency_cycles,5
rse_top_eco,bench_rejoins,3380
rse_top_eco,bench_reserve_floor_slots,162
rse_top_eco,bench_reserve_grants,1431
rse_top_eco,bench_slice_rate_pct,100
rse_top_eco,bench_spills,3380
rse_top_eco,bench_workload_from_ns,308.4
rse_top_eco,bench_workload_to_ns,4402
rse_top_eco,cell_area_um2,7695.11
rse_top_eco,core_area_um2,272209
rse_top_eco,die_area_um2,272653
rse_top_eco,excepted_endpoints,1052
rse_top_eco,exceptions,9
rse_top_eco,hold_slack_ns,0.005091
rse_top_eco,max_delays_ns,2.852
rse_top_eco,period_ns,0.952
rse_top_eco,power_mw,465.173
rse_top_eco,setup_slack_ns,0.050354
rse_top_eco,synth_cells,20369
rse_top_eco,timed_endpoints,82393
rse_top_eco,wire_length_um,1.85413e+06
