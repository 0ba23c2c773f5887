# worst paths at the slow corner and the routing estimate of the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SMMU_STAGE).odb 3_place.sdc
estimate_parasitics -placement

set out $::env(SMMU_REPORT_DIR)
file mkdir $out

# setup binds at the slow corner, so the design's worst setup slack is the slow one
report_worst_slack -max
report_tns -max

# hold with ideal clocks, before the early macro clock and hold repair
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_paths.rpt
foreach group {clk pclk asynchronous} {
    report_checks -path_delay max -corner slow -path_group $group -group_path_count 10 \
        -fields {slew cap fanout input_pin} -digits 3 > $out/slow_paths_$group.rpt
}
report_checks -path_delay max -corner slow -group_path_count 500 -format end > $out/slow_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area

# congestion, from a global route that is kept out of the database
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $out/congestion.rpt
