name,figure,value
komarom_bank,bench_cycles,4189
komarom_bank,bench_data_macro_access_rate,0.125
komarom_bank,bench_dir_macro_access_rate,0.625
komarom_bank,bench_ingress_depth,3
komarom_bank,bench_lines_in_per_100_cycles,66.3
komarom_bank,bench_lines_out_per_100_cycles,50
komarom_bank,bench_link_latency_cycles,1
komarom_bank,bench_lookups_per_100_cycles,100
komarom_bank,bench_memory_fills_per_100_cycles,41.2
komarom_bank,bench_peak_end_ns,2138.3
komarom_bank,bench_peak_start_ns,1785.5
komarom_bank,bench_read_hit_latency_cycles,6
komarom_bank,bench_tag_macro_access_rate,0.2667
komarom_bank,cell_area_um2,10749.3
komarom_bank,core_area_um2,65645.4
komarom_bank,die_area_um2,66772.6
komarom_bank,excepted_endpoints,1180
komarom_bank,exceptions,15
komarom_bank,hold_slack_ns,-0.027282
komarom_bank,line_in_rate_pct,176.8
komarom_bank,line_out_rate_pct,133.333
komarom_bank,lookup_rate_pct,133.333
komarom_bank,max_delays_ns,1.176
komarom_bank,period_ns,1.176
komarom_bank,power_mw,39.5601
komarom_bank,setup_slack_ns,-0.039955
komarom_bank,synth_cells,58983
komarom_bank,timed_endpoints,83578
komarom_bank,wire_length_um,1.69941e+06
