name,figure,value
smmu,bench_hit_translations_per_cycle,1
smmu,bench_stlb_hit_cycles,7
smmu,bench_utlb_hit_cycles,3
smmu,bench_workload_from_ns,8283
smmu,bench_workload_to_ns,16979
smmu,cell_area_um2,434200
smmu,core_area_um2,6.37148e+06
smmu,die_area_um2,6.56132e+06
smmu,excepted_endpoints,1358
smmu,exceptions,16
smmu,hold_slack_ns,0.103273
smmu,max_delays_ns,48.695
smmu,period_ns,8.695
smmu,power_mw,66.0976
smmu,setup_slack_ns,0.519305
smmu,synth_cells,10178
smmu,timed_endpoints,21118
smmu,wire_length_um,4.59766e+06
smmu-eco,bench_hit_translations_per_cycle,1
smmu-eco,bench_stlb_hit_cycles,7
smmu-eco,bench_utlb_hit_cycles,3
smmu-eco,bench_workload_from_ns,8283
smmu-eco,bench_workload_to_ns,16979
smmu-eco,cell_area_um2,468571
smmu-eco,core_area_um2,6.37148e+06
smmu-eco,die_area_um2,6.56132e+06
smmu-eco,excepted_endpoints,1358
smmu-eco,exceptions,16
smmu-eco,hold_slack_ns,0.099522
smmu-eco,max_delays_ns,48.695
smmu-eco,period_ns,8.695
smmu-eco,power_mw,69.0926
smmu-eco,setup_slack_ns,0.572757
smmu-eco,synth_cells,9529
smmu-eco,timed_endpoints,21118
smmu-eco,wire_length_um,4.6723e+06
smmu-fix,bench_hit_translations_per_cycle,1
smmu-fix,bench_stlb_hit_cycles,7
smmu-fix,bench_utlb_hit_cycles,3
smmu-fix,bench_workload_from_ns,8283
smmu-fix,bench_workload_to_ns,16979
smmu-fix,cell_area_um2,474881
smmu-fix,core_area_um2,6.37148e+06
smmu-fix,die_area_um2,6.56132e+06
smmu-fix,excepted_endpoints,1358
smmu-fix,exceptions,16
smmu-fix,hold_slack_ns,0.083731
smmu-fix,max_delays_ns,48.695
smmu-fix,period_ns,8.695
smmu-fix,power_mw,66.8967
smmu-fix,setup_slack_ns,0.587595
smmu-fix,synth_cells,9503
smmu-fix,timed_endpoints,21118
smmu-fix,wire_length_um,4.69208e+06
smmu-metal,bench_hit_translations_per_cycle,1
smmu-metal,bench_stlb_hit_cycles,7
smmu-metal,bench_utlb_hit_cycles,3
smmu-metal,bench_workload_from_ns,8283
smmu-metal,bench_workload_to_ns,16979
smmu-metal,cell_area_um2,474881
smmu-metal,core_area_um2,6.37148e+06
smmu-metal,die_area_um2,6.56132e+06
smmu-metal,excepted_endpoints,1358
smmu-metal,exceptions,16
smmu-metal,hold_slack_ns,0.083684
smmu-metal,max_delays_ns,48.695
smmu-metal,period_ns,8.695
smmu-metal,power_mw,66.8968
smmu-metal,setup_slack_ns,0.587702
smmu-metal,synth_cells,9499
smmu-metal,timed_endpoints,21118
smmu-metal,wire_length_um,4.69198e+06
smmu_tu,bench_cycles,1596
smmu_tu,bench_hit_translations_per_cycle,1
smmu_tu,bench_utlb_hit_cycles,3
smmu_tu,cell_area_um2,526758
smmu_tu,core_area_um2,814100
smmu_tu,die_area_um2,849139
smmu_tu,excepted_endpoints,0
smmu_tu,exceptions,4
smmu_tu,hold_slack_ns,0.080516
smmu_tu,period_ns,8.695
smmu_tu,power_mw,12.1099
smmu_tu,setup_slack_ns,0.154586
smmu_tu,synth_cells,17162
smmu_tu,timed_endpoints,22278
smmu_tu,wire_length_um,1.95682e+06
smmu_tu-eco,bench_cycles,1596
smmu_tu-eco,bench_hit_translations_per_cycle,1
smmu_tu-eco,bench_utlb_hit_cycles,3
smmu_tu-eco,cell_area_um2,553572
smmu_tu-eco,core_area_um2,814100
smmu_tu-eco,die_area_um2,849139
smmu_tu-eco,excepted_endpoints,0
smmu_tu-eco,exceptions,4
smmu_tu-eco,hold_slack_ns,0.07553
smmu_tu-eco,period_ns,8.695
smmu_tu-eco,power_mw,12.7611
smmu_tu-eco,setup_slack_ns,0.303103
smmu_tu-eco,synth_cells,15959
smmu_tu-eco,timed_endpoints,22278
smmu_tu-eco,wire_length_um,2.0061e+06
smmu_tu-metal,bench_cycles,1596
smmu_tu-metal,bench_hit_translations_per_cycle,1
smmu_tu-metal,bench_utlb_hit_cycles,3
smmu_tu-metal,cell_area_um2,537369
smmu_tu-metal,core_area_um2,814100
smmu_tu-metal,die_area_um2,849139
smmu_tu-metal,excepted_endpoints,0
smmu_tu-metal,exceptions,4
smmu_tu-metal,hold_slack_ns,0.047331
smmu_tu-metal,period_ns,8.695
smmu_tu-metal,power_mw,12.1972
smmu_tu-metal,setup_slack_ns,0.396696
smmu_tu-metal,synth_cells,15325
smmu_tu-metal,timed_endpoints,22242
smmu_tu-metal,wire_length_um,1.94405e+06
