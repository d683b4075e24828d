name,figure,value
komarom_bank,bench_cycles,4502
komarom_bank,bench_data_macro_0_accesses,36
komarom_bank,bench_data_macro_1_accesses,36
komarom_bank,bench_data_macro_2_accesses,38
komarom_bank,bench_data_macro_3_accesses,38
komarom_bank,bench_data_macro_4_accesses,38
komarom_bank,bench_data_macro_5_accesses,38
komarom_bank,bench_data_macro_6_accesses,38
komarom_bank,bench_data_macro_7_accesses,38
komarom_bank,bench_data_macro_access_rate,0.1267
komarom_bank,bench_dir_macro_0_accesses,300
komarom_bank,bench_dir_macro_1_accesses,300
komarom_bank,bench_dir_macro_2_accesses,300
komarom_bank,bench_dir_macro_3_accesses,300
komarom_bank,bench_dir_macro_access_rate,1
komarom_bank,bench_ingress_depth,3
komarom_bank,bench_lines_in_per_100_cycles,66.7
komarom_bank,bench_lines_out_per_100_cycles,50
komarom_bank,bench_link_latency_cycles,1
komarom_bank,bench_lookups_per_100_cycles,100
komarom_bank,bench_memory_fills_per_100_cycles,41
komarom_bank,bench_peak_end_ns,2448.7
komarom_bank,bench_peak_start_ns,2095.9
komarom_bank,bench_read_hit_latency_cycles,6
komarom_bank,bench_tag_macro_0_accesses,74
komarom_bank,bench_tag_macro_1_accesses,76
komarom_bank,bench_tag_macro_access_rate,0.2533
komarom_bank,cell_area_um2,10715.1
komarom_bank,core_area_um2,65645.4
komarom_bank,die_area_um2,66772.6
komarom_bank,excepted_endpoints,1160
komarom_bank,exceptions,15
komarom_bank,hold_slack_ns,-0.008254
komarom_bank,line_in_rate_pct,177.867
komarom_bank,line_out_rate_pct,133.333
komarom_bank,lookup_rate_pct,133.333
komarom_bank,max_delays_ns,1.176
komarom_bank,period_ns,1.176
komarom_bank,power_mw,42.2053
komarom_bank,setup_slack_ns,-0.108847
komarom_bank,synth_cells,59243
komarom_bank,timed_endpoints,84437
komarom_bank,wire_length_um,1.71963e+06
