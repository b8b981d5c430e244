name,figure,value
tfm,bench_cycles,84592
tfm,bench_cycles_per_pixel,32
tfm,bench_mbist_cycles,5125
tfm,bench_mbist_write_from_ns,451397
tfm,bench_mbist_write_to_ns,455710
tfm,cell_area_um2,536513
tfm,core_area_um2,5.49395e+06
tfm,die_area_um2,5.60817e+06
tfm,excepted_endpoints,50680
tfm,exceptions,21
tfm,hold_slack_ns,0.093217
tfm,max_delays_ns,123.696
tfm,period_ns,8.696
tfm,power_mw,171.092
tfm,setup_slack_ns,0.773698
tfm,synth_cells,17192
tfm,timed_endpoints,75487
tfm,wire_length_um,2.90942e+06
tfm-eco1,bench_cycles,84592
tfm-eco1,bench_cycles_per_pixel,32
tfm-eco1,bench_dead_zone_pairs,156
tfm-eco1,bench_idcode,5.528e+08
tfm-eco1,bench_ident,32562
tfm-eco1,bench_mbist_cycles,5125
tfm-eco1,bench_mbist_write_from_ns,451397
tfm-eco1,bench_mbist_write_to_ns,455710
tfm-eco1,cell_area_um2,539140
tfm-eco1,core_area_um2,5.49395e+06
tfm-eco1,die_area_um2,5.60817e+06
tfm-eco1,excepted_endpoints,50680
tfm-eco1,exceptions,21
tfm-eco1,hold_slack_ns,0.093217
tfm-eco1,max_delays_ns,123.696
tfm-eco1,period_ns,8.696
tfm-eco1,power_mw,171.39
tfm-eco1,setup_slack_ns,0.765303
tfm-eco1,synth_cells,17191
tfm-eco1,timed_endpoints,75487
tfm-eco1,wire_length_um,2.94664e+06
