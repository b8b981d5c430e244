name,figure,value
tfm,bench_cycles,91943
tfm,bench_cycles_per_pixel,32
tfm,bench_dead_zone_pairs,156
tfm,bench_idcode,8.21236e+08
tfm,bench_ident,32563
tfm,bench_mbist_cycles,5125
tfm,bench_mbist_write_from_ns,451397
tfm,bench_mbist_write_to_ns,455710
tfm,cell_area_um2,527308
tfm,core_area_um2,5.49395e+06
tfm,die_area_um2,5.60817e+06
tfm,excepted_endpoints,50680
tfm,exceptions,21
tfm,hold_slack_ns,0.09168
tfm,max_delays_ns,123.696
tfm,period_ns,8.696
tfm,power_mw,171.49
tfm,setup_slack_ns,0.913993
tfm,synth_cells,17186
tfm,timed_endpoints,75487
tfm,wire_length_um,2.8933e+06
