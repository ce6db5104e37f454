name,figure,value
dta,bench_aging_ticks_past_limit,3
dta,bench_core_reset_to_ports_low_cycles,1
dta,bench_count_full_packets,16386
dta,bench_cycles,15682
dta,bench_event_to_report_cycles,17
dta,bench_event_to_time_field_cycles,5
dta,bench_events_per_cycle,2.621
dta,bench_fill_events_per_cycle,0.5
dta,bench_flush_ack_after_core_reset_cycles,43
dta,bench_flush_cycles,1441
dta,bench_lone_hits_events_per_cycle,1
dta,bench_lone_mixed_events_per_cycle,1
dta,bench_lone_one_slice_events_per_cycle,1
dta,bench_measure_end_ns,5498.1
dta,bench_measure_start_ns,1862.1
dta,bench_miss_cycles,2
dta,bench_miss_fraction,0.098
dta,bench_paced_reports_per_cycle,0.125
dta,bench_reg_access_cycles,5
dta,bench_same_set_evict_in_flight_cycles,9
dta,bench_same_set_mixed_hits_cycles,10
dta,bench_same_set_new_flow_cycles,7
dta,bench_same_set_resident_cycles,7
dta,bench_same_set_two_new_cycles,6
dta,bench_saturated_events_per_cycle,3.984
dta,cell_area_um2,6955.36
dta,core_area_um2,22056.6
dta,die_area_um2,120244
dta,excepted_endpoints,260
dta,exceptions,24
dta,hold_slack_ns,0.003985
dta,max_delays_ns,5.909
dta,period_ns,0.909
dta,power_mw,647.861
dta,setup_slack_ns,0.049151
dta,synth_cells,26876
dta,timed_endpoints,51504
dta,wire_length_um,605743
dta_1200,bench_aging_ticks_past_limit,3
dta_1200,bench_core_reset_to_ports_low_cycles,1
dta_1200,bench_count_full_packets,16386
dta_1200,bench_cycles,16284
dta_1200,bench_event_to_report_cycles,17
dta_1200,bench_event_to_time_field_cycles,5
dta_1200,bench_events_per_cycle,2.621
dta_1200,bench_fill_events_per_cycle,0.5
dta_1200,bench_flush_ack_after_core_reset_cycles,48
dta_1200,bench_flush_cycles,1440
dta_1200,bench_lone_hits_events_per_cycle,1
dta_1200,bench_lone_mixed_events_per_cycle,1
dta_1200,bench_lone_one_slice_events_per_cycle,1
dta_1200,bench_measure_end_ns,5149.2
dta_1200,bench_measure_start_ns,1817.2
dta_1200,bench_miss_cycles,2
dta_1200,bench_miss_fraction,0.098
dta_1200,bench_pace_core_reset_reports_per_cycle,0.2519
dta_1200,bench_pace_power_up_reports_per_cycle,0.2513
dta_1200,bench_paced_reports_per_cycle,0.125
dta_1200,bench_reg_access_cycles,5
dta_1200,bench_same_set_evict_in_flight_cycles,9
dta_1200,bench_same_set_mixed_hits_cycles,10
dta_1200,bench_same_set_new_flow_cycles,7
dta_1200,bench_same_set_resident_cycles,7
dta_1200,bench_same_set_two_new_cycles,6
dta_1200,bench_saturated_events_per_cycle,3.984
dta_1200,cell_area_um2,6884.12
dta_1200,core_area_um2,22056.6
dta_1200,die_area_um2,120244
dta_1200,excepted_endpoints,260
dta_1200,exceptions,24
dta_1200,hold_slack_ns,0.003775
dta_1200,max_delays_ns,6.742
dta_1200,period_ns,0.833
dta_1200,power_mw,706.325
dta_1200,setup_slack_ns,0.014031
dta_1200,synth_cells,26906
dta_1200,timed_endpoints,51504
dta_1200,wire_length_um,606673
dta_eco1,bench_aging_ticks_past_limit,3
dta_eco1,bench_core_reset_to_ports_low_cycles,1
dta_eco1,bench_count_full_packets,16386
dta_eco1,bench_cycles,15803
dta_eco1,bench_event_to_report_cycles,17
dta_eco1,bench_event_to_time_field_cycles,5
dta_eco1,bench_events_per_cycle,2.621
dta_eco1,bench_fill_events_per_cycle,0.5
dta_eco1,bench_flush_ack_after_core_reset_cycles,43
dta_eco1,bench_flush_cycles,1441
dta_eco1,bench_lone_hits_events_per_cycle,1
dta_eco1,bench_lone_mixed_events_per_cycle,1
dta_eco1,bench_lone_one_slice_events_per_cycle,1
dta_eco1,bench_measure_end_ns,5608.1
dta_eco1,bench_measure_start_ns,1972.1
dta_eco1,bench_miss_cycles,2
dta_eco1,bench_miss_fraction,0.098
dta_eco1,bench_paced_reports_per_cycle,0.125
dta_eco1,bench_reg_access_cycles,5
dta_eco1,bench_same_set_evict_in_flight_cycles,9
dta_eco1,bench_same_set_mixed_hits_cycles,10
dta_eco1,bench_same_set_new_flow_cycles,7
dta_eco1,bench_same_set_resident_cycles,7
dta_eco1,bench_same_set_two_new_cycles,6
dta_eco1,bench_saturated_events_per_cycle,3.984
dta_eco1,cell_area_um2,6955.36
dta_eco1,core_area_um2,22056.6
dta_eco1,die_area_um2,120244
dta_eco1,excepted_endpoints,260
dta_eco1,exceptions,24
dta_eco1,hold_slack_ns,0.003985
dta_eco1,max_delays_ns,5.909
dta_eco1,period_ns,0.909
dta_eco1,power_mw,647.828
dta_eco1,setup_slack_ns,0.049151
dta_eco1,synth_cells,26752
dta_eco1,timed_endpoints,51504
dta_eco1,wire_length_um,605749
dta_slice,bench_aging_ticks_past_limit,3
dta_slice,bench_core_reset_to_ports_low_cycles,1
dta_slice,bench_count_full_packets,16386
dta_slice,bench_cycles,15682
dta_slice,bench_event_to_report_cycles,17
dta_slice,bench_event_to_time_field_cycles,5
dta_slice,bench_events_per_cycle,2.621
dta_slice,bench_fill_events_per_cycle,0.5
dta_slice,bench_flush_ack_after_core_reset_cycles,43
dta_slice,bench_flush_cycles,1441
dta_slice,bench_lone_hits_events_per_cycle,1
dta_slice,bench_lone_mixed_events_per_cycle,1
dta_slice,bench_lone_one_slice_events_per_cycle,1
dta_slice,bench_measure_end_ns,5498.1
dta_slice,bench_measure_start_ns,1862.1
dta_slice,bench_miss_cycles,2
dta_slice,bench_miss_fraction,0.098
dta_slice,bench_paced_reports_per_cycle,0.125
dta_slice,bench_reg_access_cycles,5
dta_slice,bench_same_set_evict_in_flight_cycles,9
dta_slice,bench_same_set_mixed_hits_cycles,10
dta_slice,bench_same_set_new_flow_cycles,7
dta_slice,bench_same_set_resident_cycles,7
dta_slice,bench_same_set_two_new_cycles,6
dta_slice,bench_saturated_events_per_cycle,3.984
dta_slice,cell_area_um2,3262.97
dta_slice,core_area_um2,23854.7
dta_slice,die_area_um2,23854.7
dta_slice,excepted_endpoints,0
dta_slice,exceptions,2
dta_slice,hold_slack_ns,0.008778
dta_slice,period_ns,0.909
dta_slice,power_mw,151.116
dta_slice,setup_slack_ns,0.020273
dta_slice,synth_cells,14623
dta_slice,timed_endpoints,23986
dta_slice,wire_length_um,314280
dta_slice_1200,bench_aging_ticks_past_limit,3
dta_slice_1200,bench_core_reset_to_ports_low_cycles,1
dta_slice_1200,bench_count_full_packets,16386
dta_slice_1200,bench_cycles,16284
dta_slice_1200,bench_event_to_report_cycles,17
dta_slice_1200,bench_event_to_time_field_cycles,5
dta_slice_1200,bench_events_per_cycle,2.621
dta_slice_1200,bench_fill_events_per_cycle,0.5
dta_slice_1200,bench_flush_ack_after_core_reset_cycles,48
dta_slice_1200,bench_flush_cycles,1440
dta_slice_1200,bench_lone_hits_events_per_cycle,1
dta_slice_1200,bench_lone_mixed_events_per_cycle,1
dta_slice_1200,bench_lone_one_slice_events_per_cycle,1
dta_slice_1200,bench_measure_end_ns,5149.2
dta_slice_1200,bench_measure_start_ns,1817.2
dta_slice_1200,bench_miss_cycles,2
dta_slice_1200,bench_miss_fraction,0.098
dta_slice_1200,bench_pace_core_reset_reports_per_cycle,0.2519
dta_slice_1200,bench_pace_power_up_reports_per_cycle,0.2513
dta_slice_1200,bench_paced_reports_per_cycle,0.125
dta_slice_1200,bench_reg_access_cycles,5
dta_slice_1200,bench_same_set_evict_in_flight_cycles,9
dta_slice_1200,bench_same_set_mixed_hits_cycles,10
dta_slice_1200,bench_same_set_new_flow_cycles,7
dta_slice_1200,bench_same_set_resident_cycles,7
dta_slice_1200,bench_same_set_two_new_cycles,6
dta_slice_1200,bench_saturated_events_per_cycle,3.984
dta_slice_1200,cell_area_um2,3341.84
dta_slice_1200,core_area_um2,23854.7
dta_slice_1200,die_area_um2,23854.7
dta_slice_1200,excepted_endpoints,0
dta_slice_1200,exceptions,2
dta_slice_1200,hold_slack_ns,0.002351
dta_slice_1200,period_ns,0.833
dta_slice_1200,power_mw,164.798
dta_slice_1200,setup_slack_ns,0.013499
dta_slice_1200,synth_cells,14688
dta_slice_1200,timed_endpoints,23986
dta_slice_1200,wire_length_um,315669
