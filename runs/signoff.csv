name,figure,value
fpi_tile,bench_cycles,7067
fpi_tile,bench_deep_cycles_per_record,17.53
fpi_tile,bench_deep_reads_per_cycle,0.648
fpi_tile,bench_deep_records,96
fpi_tile,bench_deep_span_cycles,1683
fpi_tile,bench_fetch_cycles,6727
fpi_tile,bench_handback_spacing_cycles,4
fpi_tile,bench_live_cycles,6813
fpi_tile,bench_live_fetch_cycles,6672
fpi_tile,bench_live_fetch_percent,97.9
fpi_tile,bench_search_cycles_per_record,6.08
fpi_tile,bench_search_reads_per_cycle,0.523
fpi_tile,bench_search_records,320
fpi_tile,bench_search_span_cycles,1946
fpi_tile,bench_virus_cycles_per_record,32.48
fpi_tile,bench_virus_end_ns,6839.5
fpi_tile,bench_virus_fetch_share,0.9793
fpi_tile,bench_virus_live_contexts,7.815
fpi_tile,bench_virus_reads_per_cycle,0.954
fpi_tile,bench_virus_records,217
fpi_tile,bench_virus_run_fetch_share,0.9509
fpi_tile,bench_virus_span_cycles,7048
fpi_tile,bench_virus_start_ns,27.5
fpi_tile,bench_virus_window_cycles,6813
fpi_tile,cell_area_um2,3951.81
fpi_tile,core_area_um2,6333.55
fpi_tile,die_area_um2,6510.26
fpi_tile,excepted_endpoints,0
fpi_tile,exceptions,2
fpi_tile,handback_spacing_cycles,4
fpi_tile,hold_slack_ns,0.011619
fpi_tile,period_ns,1
fpi_tile,power_mw,9.12582
fpi_tile,setup_slack_ns,0.056018
fpi_tile,synth_cells,20565
fpi_tile,timed_endpoints,22392
fpi_tile,wire_length_um,125119
fpi_tile_eco1,bench_cycles,7067
fpi_tile_eco1,bench_deep_cycles_per_record,17.55
fpi_tile_eco1,bench_deep_reads_per_cycle,0.647
fpi_tile_eco1,bench_deep_records,96
fpi_tile_eco1,bench_deep_span_cycles,1685
fpi_tile_eco1,bench_fetch_cycles,6727
fpi_tile_eco1,bench_handback_spacing_cycles,4
fpi_tile_eco1,bench_live_cycles,6813
fpi_tile_eco1,bench_live_fetch_cycles,6672
fpi_tile_eco1,bench_live_fetch_percent,97.9
fpi_tile_eco1,bench_search_cycles_per_record,6.08
fpi_tile_eco1,bench_search_reads_per_cycle,0.523
fpi_tile_eco1,bench_search_records,320
fpi_tile_eco1,bench_search_span_cycles,1945
fpi_tile_eco1,bench_virus_cycles_per_record,32.48
fpi_tile_eco1,bench_virus_end_ns,6839.5
fpi_tile_eco1,bench_virus_fetch_share,0.9793
fpi_tile_eco1,bench_virus_live_contexts,7.815
fpi_tile_eco1,bench_virus_reads_per_cycle,0.954
fpi_tile_eco1,bench_virus_records,217
fpi_tile_eco1,bench_virus_run_fetch_share,0.9509
fpi_tile_eco1,bench_virus_span_cycles,7048
fpi_tile_eco1,bench_virus_start_ns,27.5
fpi_tile_eco1,bench_virus_window_cycles,6813
fpi_tile_eco1,cell_area_um2,3968.63
fpi_tile_eco1,core_area_um2,6333.55
fpi_tile_eco1,die_area_um2,6510.26
fpi_tile_eco1,excepted_endpoints,0
fpi_tile_eco1,exceptions,2
fpi_tile_eco1,handback_spacing_cycles,4
fpi_tile_eco1,hold_slack_ns,0.010368
fpi_tile_eco1,period_ns,1
fpi_tile_eco1,power_mw,9.22992
fpi_tile_eco1,setup_slack_ns,0.04518
fpi_tile_eco1,synth_cells,20486
fpi_tile_eco1,timed_endpoints,22392
fpi_tile_eco1,wire_length_um,123585
fpi_top,bench_contexts,8
fpi_top,bench_cycles_per_result,4.18
fpi_top,bench_n64_cycles_per_result,4.8125
fpi_top,bench_raster_cycles_per_result,5.501
fpi_top,bench_virus_cycles,2708
fpi_top,bench_virus_end_ns,4603.5
fpi_top,bench_virus_least_in_flight,75
fpi_top,bench_virus_query_bits_toggled,36
fpi_top,bench_virus_query_toggles,31.17
fpi_top,bench_virus_start_ns,1896.5
fpi_top,bench_virus_weight_busy,0.9882
fpi_top,cell_area_um2,10587.9
fpi_top,core_area_um2,119272
fpi_top,cycles_per_result_at_8_contexts,4.18
fpi_top,die_area_um2,119272
fpi_top,excepted_endpoints,0
fpi_top,exceptions,2
fpi_top,hold_slack_ns,0.014269
fpi_top,n64_cycles_per_result_at_8_contexts,4.8125
fpi_top,period_ns,1
fpi_top,power_mw,157.065
fpi_top,raster_cycles_per_result_at_8_contexts,5.501
fpi_top,setup_slack_ns,0.017402
fpi_top,synth_cells,52152
fpi_top,timed_endpoints,70588
fpi_top,wire_length_um,1.13478e+06
fpi_top_eco1,bench_contexts,8
fpi_top_eco1,bench_cycles_per_result,4.141
fpi_top_eco1,bench_n64_cycles_per_result,4.7266
fpi_top_eco1,bench_raster_cycles_per_result,5.4209
fpi_top_eco1,bench_virus_cycles,2713
fpi_top_eco1,bench_virus_end_ns,4608.5
fpi_top_eco1,bench_virus_least_in_flight,75
fpi_top_eco1,bench_virus_query_bits_toggled,36
fpi_top_eco1,bench_virus_query_toggles,31.17
fpi_top_eco1,bench_virus_start_ns,1896.5
fpi_top_eco1,bench_virus_weight_busy,0.9908
fpi_top_eco1,cell_area_um2,10376.9
fpi_top_eco1,core_area_um2,119272
fpi_top_eco1,cycles_per_result_at_8_contexts,4.141
fpi_top_eco1,die_area_um2,119272
fpi_top_eco1,excepted_endpoints,0
fpi_top_eco1,exceptions,2
fpi_top_eco1,hold_slack_ns,0.013506
fpi_top_eco1,n64_cycles_per_result_at_8_contexts,4.7266
fpi_top_eco1,period_ns,1
fpi_top_eco1,power_mw,157.699
fpi_top_eco1,raster_cycles_per_result_at_8_contexts,5.4209
fpi_top_eco1,setup_slack_ns,0.038085
fpi_top_eco1,synth_cells,49611
fpi_top_eco1,timed_endpoints,69820
fpi_top_eco1,wire_length_um,1.15583e+06
