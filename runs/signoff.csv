name,figure,value
quartzsite_tpf,bench_first_prefetch_cycles,7
quartzsite_tpf,bench_prefetch_rate,1
quartzsite_tpf,bench_train_rate,1
quartzsite_tpf,cell_area_um2,7745.86
quartzsite_tpf,core_area_um2,33159.5
quartzsite_tpf,die_area_um2,34795.2
quartzsite_tpf,excepted_endpoints,2568
quartzsite_tpf,exceptions,10
quartzsite_tpf,hold_slack_ns,0.011826
quartzsite_tpf,max_delays_ns,3.676
quartzsite_tpf,period_ns,1.176
quartzsite_tpf,power_mw,86.8624
quartzsite_tpf,setup_slack_ns,0.058038
quartzsite_tpf,synth_cells,40073
quartzsite_tpf,timed_endpoints,46696
quartzsite_tpf,wire_length_um,450085
