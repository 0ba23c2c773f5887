define_corners slow fast
read_liberty -corner slow $::env(SMMU_SLOW_LIBS)
read_liberty -corner fast $::env(SMMU_FAST_LIBS)
read_db $::env(SMMU_DB)
set ::clock_tree_built 1
read_sdc $::env(SMMU_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SMMU_RCX_RULES)
set spef [file rootname $::env(SMMU_REPORT)].spef
write_spef $spef
read_spef $spef

proc mean_arrival {pins property} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin $property]}]
    }
    return [expr {$total / [llength $pins]}]
}

# cells by kind, fill left out
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
set cells 0
set kinds {}
set registers {}
set memory_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {$name eq "smmu_tu"} {
        set partition_area [expr {$partition_area + $area}]
        lappend partition_pins [get_pins [$inst getName]/clk]
        continue
    }
    if {[string match RM_IHPSG13_* $name]} {
        set macro_area [expr {$macro_area + $area}]
        lappend memory_pins [get_pins [$inst getName]/A_CLK]
        continue
    }
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^sg13g2_s?df} $name] && ![string match spare_* [$inst getName]]} {
        set pin [get_pins [$inst getName]/CLK]
        if {[get_property [lindex [get_property $pin clocks] 0] name] eq "clk"} {
            lappend registers $pin
        }
    }
    switch -glob -- [$inst getName] {
        hold* { set kind hold }
        clkbuf* - clkload* - memory_clock* { set kind clock }
        partition_antenna_* - ANTENNA* { set kind antenna }
        default { set kind other }
    }
    if {[string match sg13g2_dlygate* $name]} {
        set kind delay_$kind
    }
    dict incr kinds ${kind}_cells
    if {![dict exists $kinds ${kind}_area_um2]} {
        dict set kinds ${kind}_area_um2 0.0
    }
    dict set kinds ${kind}_area_um2 [expr {[dict get $kinds ${kind}_area_um2] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set report [open $::env(SMMU_REPORT) w]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $partition_area)}]]"
dict for {key value} $kinds {
    puts $report "$key [format %.1f $value]"
}
if {[dict exists $kinds hold_area_um2]} {
    puts $report "hold_share_pct [format %.2f [expr {100.0 * [dict get $kinds hold_area_um2] / $cell_area}]]"
}
foreach corner {slow fast} {
    puts $report "setup_slack_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]"
    puts $report "setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "hold_slack_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]"
}

# clock arrivals: late at the slow corner, early at the fast corner
foreach {label pins} [list registers $registers memories $memory_pins partition_pins $partition_pins] {
    puts $report [format "arrival_%s_slow_ns %.3f" $label [mean_arrival $pins arrival_max_rise]]
    puts $report [format "arrival_%s_fast_ns %.3f" $label [mean_arrival $pins arrival_min_rise]]
}
foreach pin $partition_pins {
    puts $report [format "arrival_%s_ns %.3f %.3f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# hold at the memory inputs
foreach corner {slow fast} {
    set worst 1e9
    foreach pin $memory_pins {
        set inst [get_property $pin full_name]
        set inst [file dirname $inst]
        foreach input [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
            if {[get_property $input lib_pin_name] eq "A_CLK"} continue
            set paths [find_timing_paths -to $input -path_delay min -corner $corner]
            if {[llength $paths]} {
                set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
            }
        }
    }
    puts $report [format "memory_input_hold_%s_ns %.3f" $corner $worst]
}
close $report

report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $::env(SMMU_REPORT)
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 >> $::env(SMMU_REPORT)
