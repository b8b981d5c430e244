name,figure,value
tfm,bench_cycles,91943
tfm,bench_cycles_per_pixel,32
tfm,bench_dead_zone_pairs,156
tfm,bench_idcode,8.21236e+08
tfm,bench_ident,32563
tfm,bench_mbist_cycles,5125
tfm,bench_mbist_write_from_ns,451397
tfm,bench_mbist_write_to_ns,455710
tfm,cell_area_um2,516396
tfm,core_area_um2,5.49395e+06
tfm,die_area_um2,5.60817e+06
tfm,excepted_endpoints,51348
tfm,exceptions,19
tfm,hold_slack_ns,0.042009
tfm,max_delays_ns,123.696
tfm,period_ns,8.696
tfm,power_mw,173.4
tfm,setup_slack_ns,1.88321
tfm,synth_cells,18207
tfm,timed_endpoints,75835
tfm,wire_length_um,3.03723e+06
tfm135,bench_cycles,92932
tfm135,bench_cycles_per_pixel,32
tfm135,bench_dead_zone_pairs,156
tfm135,bench_idcode,8.21236e+08
tfm135,bench_ident,32563
tfm135,bench_mbist_cycles,5125
tfm135,bench_mbist_write_from_ns,390680
tfm135,bench_mbist_write_to_ns,394354
tfm135,cell_area_um2,516396
tfm135,core_area_um2,5.49395e+06
tfm135,die_area_um2,5.60817e+06
tfm135,excepted_endpoints,51348
tfm135,exceptions,19
tfm135,hold_slack_ns,0.042009
tfm135,max_delays_ns,122.407
tfm135,period_ns,7.407
tfm135,power_mw,203.307
tfm135,setup_slack_ns,0.63221
tfm135,synth_cells,18207
tfm135,timed_endpoints,75835
tfm135,wire_length_um,3.03723e+06
