name,figure,value
tfm,bench_commit_generation_edges,4
tfm,bench_commit_pending_edges,6
tfm,bench_cycles,102859
tfm,bench_cycles_per_pixel,32
tfm,bench_dead_zone_pairs,156
tfm,bench_idcode,1.08967e+09
tfm,bench_ident,32564
tfm,bench_mbist_cycles,5125
tfm,bench_mbist_done_tck,895
tfm,bench_mbist_done_us,44.725
tfm,bench_mbist_write_from_ns,31571.7
tfm,bench_mbist_write_to_ns,35884.9
tfm,cell_area_um2,513874
tfm,core_area_um2,5.49395e+06
tfm,die_area_um2,5.60817e+06
tfm,excepted_endpoints,51452
tfm,exceptions,19
tfm,hold_slack_ns,0.04417
tfm,max_delays_ns,123.696
tfm,period_ns,8.696
tfm,power_mw,173.384
tfm,setup_slack_ns,1.8452
tfm,synth_cells,17503
tfm,timed_endpoints,76118
tfm,wire_length_um,3.0546e+06
tfm135,bench_commit_generation_edges,3
tfm135,bench_commit_pending_edges,5
tfm135,bench_cycles,103943
tfm135,bench_cycles_per_pixel,32
tfm135,bench_dead_zone_pairs,156
tfm135,bench_idcode,1.08967e+09
tfm135,bench_ident,32564
tfm135,bench_mbist_cycles,5125
tfm135,bench_mbist_done_tck,763
tfm135,bench_mbist_done_us,38.125
tfm135,bench_mbist_write_from_ns,31555.3
tfm135,bench_mbist_write_to_ns,35229.1
tfm135,cell_area_um2,513874
tfm135,core_area_um2,5.49395e+06
tfm135,die_area_um2,5.60817e+06
tfm135,excepted_endpoints,51452
tfm135,exceptions,19
tfm135,hold_slack_ns,0.04417
tfm135,max_delays_ns,122.407
tfm135,period_ns,7.407
tfm135,power_mw,203.284
tfm135,setup_slack_ns,0.594206
tfm135,synth_cells,17503
tfm135,timed_endpoints,76118
tfm135,wire_length_um,3.0546e+06
tfm_deep,bench_commit_generation_edges,4
tfm_deep,bench_commit_pending_edges,6
tfm_deep,bench_cycles,168519
tfm_deep,bench_cycles_per_pixel,32
tfm_deep,bench_dead_zone_pairs,156
tfm_deep,bench_idcode,2.84369e+08
tfm_deep,bench_ident,32577
tfm_deep,bench_mbist_cycles,10245
tfm_deep,bench_mbist_done_tck,1785
tfm_deep,bench_mbist_done_us,89.225
tfm_deep,bench_mbist_write_from_ns,31571.7
tfm_deep,bench_mbist_write_to_ns,40337.3
tfm_deep,cell_area_um2,521520
tfm_deep,core_area_um2,8.97611e+06
tfm_deep,die_area_um2,9.12243e+06
tfm_deep,excepted_endpoints,52202
tfm_deep,exceptions,19
tfm_deep,hold_slack_ns,0.048122
tfm_deep,max_delays_ns,123.696
tfm_deep,period_ns,8.696
tfm_deep,power_mw,230.399
tfm_deep,setup_slack_ns,1.00831
tfm_deep,synth_cells,17698
tfm_deep,timed_endpoints,77221
tfm_deep,wire_length_um,3.49693e+06
tfm_square,bench_commit_generation_edges,4
tfm_square,bench_commit_pending_edges,6
tfm_square,bench_cycles,102859
tfm_square,bench_cycles_per_pixel,32
tfm_square,bench_dead_zone_pairs,156
tfm_square,bench_idcode,2.84373e+08
tfm_square,bench_ident,32593
tfm_square,bench_mbist_cycles,5125
tfm_square,bench_mbist_done_tck,895
tfm_square,bench_mbist_done_us,44.725
tfm_square,bench_mbist_write_from_ns,31571.7
tfm_square,bench_mbist_write_to_ns,35884.9
tfm_square,cell_area_um2,518367
tfm_square,core_area_um2,5.49302e+06
tfm_square,die_area_um2,5.6007e+06
tfm_square,excepted_endpoints,51452
tfm_square,exceptions,19
tfm_square,hold_slack_ns,0.042574
tfm_square,max_delays_ns,123.696
tfm_square,period_ns,8.696
tfm_square,power_mw,173.906
tfm_square,setup_slack_ns,1.14408
tfm_square,synth_cells,17482
tfm_square,timed_endpoints,76118
tfm_square,wire_length_um,2.99609e+06
