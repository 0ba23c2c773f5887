name,figure,value
smmu,bench_hit_translations_per_cycle,1
smmu,bench_stlb_hit_cycles,7
smmu,bench_utlb_hit_cycles,3
smmu,bench_workload_from_ns,8283
smmu,bench_workload_to_ns,16979
smmu,cell_area_um2,433228
smmu,core_area_um2,6.37148e+06
smmu,die_area_um2,6.56132e+06
smmu,excepted_endpoints,1366
smmu,exceptions,16
smmu,hold_slack_ns,0.059922
smmu,max_delays_ns,48.695
smmu,period_ns,8.695
smmu,power_mw,69.0785
smmu,setup_slack_ns,1.03133
smmu,synth_cells,10153
smmu,timed_endpoints,21122
smmu,wire_length_um,4.69333e+06
smmu-eco,bench_hit_translations_per_cycle,1
smmu-eco,bench_stlb_hit_cycles,7
smmu-eco,bench_utlb_hit_cycles,3
smmu-eco,bench_workload_from_ns,8283
smmu-eco,bench_workload_to_ns,16979
smmu-eco,cell_area_um2,466288
smmu-eco,core_area_um2,6.37148e+06
smmu-eco,die_area_um2,6.56132e+06
smmu-eco,excepted_endpoints,1366
smmu-eco,exceptions,16
smmu-eco,hold_slack_ns,0.049127
smmu-eco,max_delays_ns,48.695
smmu-eco,period_ns,8.695
smmu-eco,power_mw,71.678
smmu-eco,setup_slack_ns,1.3056
smmu-eco,synth_cells,9520
smmu-eco,timed_endpoints,21122
smmu-eco,wire_length_um,4.75135e+06
smmu_tu,bench_cycles,1596
smmu_tu,bench_hit_translations_per_cycle,1
smmu_tu,bench_utlb_hit_cycles,3
smmu_tu,cell_area_um2,506976
smmu_tu,core_area_um2,814100
smmu_tu,die_area_um2,849139
smmu_tu,excepted_endpoints,0
smmu_tu,exceptions,4
smmu_tu,hold_slack_ns,0.043763
smmu_tu,period_ns,8.695
smmu_tu,power_mw,11.6777
smmu_tu,setup_slack_ns,0.352963
smmu_tu,synth_cells,15949
smmu_tu,timed_endpoints,22242
smmu_tu,wire_length_um,1.85459e+06
smmu_tu-eco,bench_cycles,1596
smmu_tu-eco,bench_hit_translations_per_cycle,1
smmu_tu-eco,bench_utlb_hit_cycles,3
smmu_tu-eco,cell_area_um2,530868
smmu_tu-eco,core_area_um2,814100
smmu_tu-eco,die_area_um2,849139
smmu_tu-eco,excepted_endpoints,0
smmu_tu-eco,exceptions,4
smmu_tu-eco,hold_slack_ns,0.05967
smmu_tu-eco,period_ns,8.695
smmu_tu-eco,power_mw,12.2342
smmu_tu-eco,setup_slack_ns,0.364363
smmu_tu-eco,synth_cells,15325
smmu_tu-eco,timed_endpoints,22242
smmu_tu-eco,wire_length_um,1.90452e+06
