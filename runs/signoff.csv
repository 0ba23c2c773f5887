name,figure,value
smmu,bench_hit_translations_per_cycle,1
smmu,bench_stlb_hit_cycles,7
smmu,bench_utlb_hit_cycles,3
smmu,bench_workload_from_ns,8283
smmu,bench_workload_to_ns,16979
smmu,cell_area_um2,391018
smmu,core_area_um2,6.37148e+06
smmu,die_area_um2,6.56132e+06
smmu,excepted_endpoints,1358
smmu,exceptions,16
smmu,hold_slack_ns,0.071795
smmu,max_delays_ns,48.695
smmu,period_ns,8.695
smmu,power_mw,62.7831
smmu,setup_slack_ns,0.467527
smmu,synth_cells,10196
smmu,timed_endpoints,21118
smmu,wire_length_um,4.64754e+06
smmu-eco,bench_hit_translations_per_cycle,1
smmu-eco,bench_stlb_hit_cycles,7
smmu-eco,bench_utlb_hit_cycles,3
smmu-eco,bench_workload_from_ns,8283
smmu-eco,bench_workload_to_ns,16979
smmu-eco,cell_area_um2,419856
smmu-eco,core_area_um2,6.37148e+06
smmu-eco,die_area_um2,6.56132e+06
smmu-eco,excepted_endpoints,1358
smmu-eco,exceptions,16
smmu-eco,hold_slack_ns,0.06098
smmu-eco,max_delays_ns,48.695
smmu-eco,period_ns,8.695
smmu-eco,power_mw,65.4611
smmu-eco,setup_slack_ns,0.603801
smmu-eco,synth_cells,9499
smmu-eco,timed_endpoints,21118
smmu-eco,wire_length_um,4.70082e+06
smmu-metal,bench_hit_translations_per_cycle,1
smmu-metal,bench_stlb_hit_cycles,7
smmu-metal,bench_utlb_hit_cycles,3
smmu-metal,bench_workload_from_ns,8283
smmu-metal,bench_workload_to_ns,16979
smmu-metal,cell_area_um2,420262
smmu-metal,core_area_um2,6.37148e+06
smmu-metal,die_area_um2,6.56132e+06
smmu-metal,excepted_endpoints,1358
smmu-metal,exceptions,16
smmu-metal,hold_slack_ns,0.060956
smmu-metal,max_delays_ns,48.695
smmu-metal,period_ns,8.695
smmu-metal,power_mw,65.4614
smmu-metal,setup_slack_ns,0.603914
smmu-metal,synth_cells,9499
smmu-metal,timed_endpoints,21118
smmu-metal,wire_length_um,4.70111e+06
smmu_tu,bench_cycles,1596
smmu_tu,bench_hit_translations_per_cycle,1
smmu_tu,bench_utlb_hit_cycles,3
smmu_tu,cell_area_um2,499069
smmu_tu,core_area_um2,814100
smmu_tu,die_area_um2,849139
smmu_tu,excepted_endpoints,0
smmu_tu,exceptions,4
smmu_tu,hold_slack_ns,0.057953
smmu_tu,period_ns,8.695
smmu_tu,power_mw,11.356
smmu_tu,setup_slack_ns,0.099571
smmu_tu,synth_cells,15949
smmu_tu,timed_endpoints,22242
smmu_tu,wire_length_um,1.89607e+06
smmu_tu-eco,bench_cycles,1596
smmu_tu-eco,bench_hit_translations_per_cycle,1
smmu_tu-eco,bench_utlb_hit_cycles,3
smmu_tu-eco,cell_area_um2,522241
smmu_tu-eco,core_area_um2,814100
smmu_tu-eco,die_area_um2,849139
smmu_tu-eco,excepted_endpoints,0
smmu_tu-eco,exceptions,4
smmu_tu-eco,hold_slack_ns,0.062982
smmu_tu-eco,period_ns,8.695
smmu_tu-eco,power_mw,11.9453
smmu_tu-eco,setup_slack_ns,0.380272
smmu_tu-eco,synth_cells,15325
smmu_tu-eco,timed_endpoints,22242
smmu_tu-eco,wire_length_um,1.93272e+06
smmu_tu-metal,bench_cycles,1596
smmu_tu-metal,bench_hit_translations_per_cycle,1
smmu_tu-metal,bench_utlb_hit_cycles,3
smmu_tu-metal,cell_area_um2,522647
smmu_tu-metal,core_area_um2,814100
smmu_tu-metal,die_area_um2,849139
smmu_tu-metal,excepted_endpoints,0
smmu_tu-metal,exceptions,4
smmu_tu-metal,hold_slack_ns,0.062982
smmu_tu-metal,period_ns,8.695
smmu_tu-metal,power_mw,11.9457
smmu_tu-metal,setup_slack_ns,0.380302
smmu_tu-metal,synth_cells,15325
smmu_tu-metal,timed_endpoints,22242
smmu_tu-metal,wire_length_um,1.93304e+06
