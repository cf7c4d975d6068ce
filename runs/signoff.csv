name,figure,value
quartzsite_tpf,bench_chain_drops,0
quartzsite_tpf,bench_chain_learns,126
quartzsite_tpf,bench_filter_drops,4
quartzsite_tpf,bench_first_prefetch_cycles,7
quartzsite_tpf,bench_hist_drops,0
quartzsite_tpf,bench_hops,114
quartzsite_tpf,bench_insert_drops,2
quartzsite_tpf,bench_lookup_drops,159
quartzsite_tpf,bench_prefetch_rate,1
quartzsite_tpf,bench_train_rate,1
quartzsite_tpf,bench_trigger_line_requests,3
quartzsite_tpf,cell_area_um2,7852.77
quartzsite_tpf,core_area_um2,33159.5
quartzsite_tpf,die_area_um2,34795.2
quartzsite_tpf,excepted_endpoints,2568
quartzsite_tpf,exceptions,10
quartzsite_tpf,hold_slack_ns,0.010407
quartzsite_tpf,max_delays_ns,3.676
quartzsite_tpf,period_ns,1.176
quartzsite_tpf,power_mw,85.3992
quartzsite_tpf,setup_slack_ns,0.053129
quartzsite_tpf,synth_cells,39870
quartzsite_tpf,timed_endpoints,46908
quartzsite_tpf,wire_length_um,461487
quartzsite_tpf_1ghz,bench_chain_drops,0
quartzsite_tpf_1ghz,bench_chain_learns,126
quartzsite_tpf_1ghz,bench_filter_drops,7
quartzsite_tpf_1ghz,bench_first_prefetch_cycles,7
quartzsite_tpf_1ghz,bench_hist_drops,0
quartzsite_tpf_1ghz,bench_hops,114
quartzsite_tpf_1ghz,bench_insert_drops,2
quartzsite_tpf_1ghz,bench_lookup_drops,159
quartzsite_tpf_1ghz,bench_prefetch_rate,1
quartzsite_tpf_1ghz,bench_train_rate,1
quartzsite_tpf_1ghz,bench_trigger_line_requests,0
quartzsite_tpf_1ghz,cell_area_um2,8037.47
quartzsite_tpf_1ghz,core_area_um2,33159.5
quartzsite_tpf_1ghz,die_area_um2,34795.2
quartzsite_tpf_1ghz,excepted_endpoints,2572
quartzsite_tpf_1ghz,exceptions,10
quartzsite_tpf_1ghz,hold_slack_ns,0.008459
quartzsite_tpf_1ghz,max_delays_ns,3.5
quartzsite_tpf_1ghz,period_ns,1
quartzsite_tpf_1ghz,power_mw,100.399
quartzsite_tpf_1ghz,setup_slack_ns,0.04422
quartzsite_tpf_1ghz,synth_cells,41410
quartzsite_tpf_1ghz,timed_endpoints,46948
quartzsite_tpf_1ghz,wire_length_um,474445
quartzsite_tpf_compact,bench_chain_drops,0
quartzsite_tpf_compact,bench_chain_learns,126
quartzsite_tpf_compact,bench_filter_drops,7
quartzsite_tpf_compact,bench_first_prefetch_cycles,7
quartzsite_tpf_compact,bench_hist_drops,0
quartzsite_tpf_compact,bench_hops,114
quartzsite_tpf_compact,bench_insert_drops,2
quartzsite_tpf_compact,bench_lookup_drops,159
quartzsite_tpf_compact,bench_prefetch_rate,1
quartzsite_tpf_compact,bench_train_rate,1
quartzsite_tpf_compact,bench_trigger_line_requests,0
quartzsite_tpf_compact,cell_area_um2,8014.09
quartzsite_tpf_compact,core_area_um2,28464.4
quartzsite_tpf_compact,core_aspect_ratio,1.6
quartzsite_tpf_compact,die_area_um2,29981.1
quartzsite_tpf_compact,excepted_endpoints,2572
quartzsite_tpf_compact,exceptions,10
quartzsite_tpf_compact,hold_slack_ns,0.007465
quartzsite_tpf_compact,max_delays_ns,3.676
quartzsite_tpf_compact,period_ns,1.176
quartzsite_tpf_compact,power_mw,85.5694
quartzsite_tpf_compact,setup_slack_ns,0.068477
quartzsite_tpf_compact,synth_cells,40899
quartzsite_tpf_compact,timed_endpoints,46948
quartzsite_tpf_compact,wire_length_um,442125
quartzsite_tpf_eco,bench_chain_drops,0
quartzsite_tpf_eco,bench_chain_learns,126
quartzsite_tpf_eco,bench_filter_drops,4
quartzsite_tpf_eco,bench_first_prefetch_cycles,7
quartzsite_tpf_eco,bench_hist_drops,0
quartzsite_tpf_eco,bench_hops,114
quartzsite_tpf_eco,bench_insert_drops,2
quartzsite_tpf_eco,bench_lookup_drops,159
quartzsite_tpf_eco,bench_prefetch_rate,1
quartzsite_tpf_eco,bench_train_rate,1
quartzsite_tpf_eco,bench_trigger_line_requests,3
quartzsite_tpf_eco,cell_area_um2,7856.9
quartzsite_tpf_eco,changed_cells_pct,0.196911
quartzsite_tpf_eco,core_area_um2,33159.5
quartzsite_tpf_eco,die_area_um2,34795.2
quartzsite_tpf_eco,excepted_endpoints,2568
quartzsite_tpf_eco,exceptions,10
quartzsite_tpf_eco,hold_slack_ns,0.010579
quartzsite_tpf_eco,max_delays_ns,3.676
quartzsite_tpf_eco,period_ns,1.176
quartzsite_tpf_eco,power_mw,85.4481
quartzsite_tpf_eco,setup_slack_ns,0.053129
quartzsite_tpf_eco,synth_cells,39870
quartzsite_tpf_eco,timed_endpoints,46908
quartzsite_tpf_eco,wire_length_um,473847
quartzsite_tpf_eco2,bench_chain_drops,0
quartzsite_tpf_eco2,bench_chain_learns,126
quartzsite_tpf_eco2,bench_filter_drops,7
quartzsite_tpf_eco2,bench_first_prefetch_cycles,7
quartzsite_tpf_eco2,bench_hist_drops,0
quartzsite_tpf_eco2,bench_hops,114
quartzsite_tpf_eco2,bench_insert_drops,2
quartzsite_tpf_eco2,bench_lookup_drops,159
quartzsite_tpf_eco2,bench_prefetch_rate,1
quartzsite_tpf_eco2,bench_train_rate,1
quartzsite_tpf_eco2,bench_trigger_line_requests,0
quartzsite_tpf_eco2,cell_area_um2,7992.09
quartzsite_tpf_eco2,changed_cells_pct,2.36374
quartzsite_tpf_eco2,core_area_um2,33159.5
quartzsite_tpf_eco2,die_area_um2,34795.2
quartzsite_tpf_eco2,excepted_endpoints,2568
quartzsite_tpf_eco2,exceptions,10
quartzsite_tpf_eco2,hold_slack_ns,0.0102
quartzsite_tpf_eco2,max_delays_ns,3.676
quartzsite_tpf_eco2,period_ns,1.176
quartzsite_tpf_eco2,power_mw,85.4798
quartzsite_tpf_eco2,setup_slack_ns,0.053129
quartzsite_tpf_eco2,synth_cells,41155
quartzsite_tpf_eco2,timed_endpoints,46944
quartzsite_tpf_eco2,wire_length_um,493774
quartzsite_tpf_eco3,bench_chain_drops,0
quartzsite_tpf_eco3,bench_chain_learns,126
quartzsite_tpf_eco3,bench_filter_drops,7
quartzsite_tpf_eco3,bench_first_prefetch_cycles,7
quartzsite_tpf_eco3,bench_hist_drops,0
quartzsite_tpf_eco3,bench_hops,114
quartzsite_tpf_eco3,bench_insert_drops,2
quartzsite_tpf_eco3,bench_lookup_drops,159
quartzsite_tpf_eco3,bench_prefetch_rate,1
quartzsite_tpf_eco3,bench_train_rate,1
quartzsite_tpf_eco3,bench_trigger_line_requests,0
quartzsite_tpf_eco3,cell_area_um2,7992.09
quartzsite_tpf_eco3,core_area_um2,33159.5
quartzsite_tpf_eco3,die_area_um2,34795.2
quartzsite_tpf_eco3,excepted_endpoints,2572
quartzsite_tpf_eco3,exceptions,10
quartzsite_tpf_eco3,hold_slack_ns,0.010156
quartzsite_tpf_eco3,max_delays_ns,3.676
quartzsite_tpf_eco3,period_ns,1.176
quartzsite_tpf_eco3,power_mw,85.4738
quartzsite_tpf_eco3,setup_slack_ns,0.053129
quartzsite_tpf_eco3,synth_cells,41318
quartzsite_tpf_eco3,timed_endpoints,46948
quartzsite_tpf_eco3,wire_length_um,494121
