name,figure,value
smmu_tu,bench_cycles,1560
smmu_tu,bench_hit_translations_per_cycle,1
smmu_tu,bench_utlb_hit_cycles,3
smmu_tu,cell_area_um2,508460
smmu_tu,core_area_um2,814100
smmu_tu,die_area_um2,849139
smmu_tu,excepted_endpoints,0
smmu_tu,exceptions,4
smmu_tu,hold_slack_ns,0.045842
smmu_tu,period_ns,8.695
smmu_tu,power_mw,11.902
smmu_tu,setup_slack_ns,0.182801
smmu_tu,synth_cells,15949
smmu_tu,timed_endpoints,22242
smmu_tu,wire_length_um,1.85608e+06
