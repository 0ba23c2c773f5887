source [file join [file dirname [info script]] .. common scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

# cell area of the netlist and of its scan flops
set netlist_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set netlist_area [expr {$netlist_area + $area}]
    if {[dict exists $scan_equivalent [$master getName]]} {
        set scan [$db findMaster [dict get $scan_equivalent [$master getName]]]
        set scan_area [expr {$scan_area + double([$scan getWidth]) * [$scan getHeight] / $micron / $micron - $area}]
    }
}

# core from the placed area at the target utilization, at a fixed height
set placed_area [expr {($netlist_area + $scan_area) * $::env(TU_PLACEMENT_GROWTH)}]
set core_area [expr {$placed_area / $::env(TU_UTILIZATION)}]
set core_height [expr {$::env(TU_CORE_ROWS) * $row_height}]
set core_sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$core_sites * $site_width}]

# The die area is fixed at RTL freeze, so later RTL keeps the frozen core
# width, and the width derived from its area is only reported.
puts "outline: core width derived [format %.2f $core_width] um"
if {[info exists ::env(TU_FROZEN_CORE_WIDTH)]} {
    set core_sites [expr {round($::env(TU_FROZEN_CORE_WIDTH) / $site_width)}]
    set core_width [expr {$core_sites * $site_width}]
}
set margin_x [expr {$::env(TU_MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(TU_MARGIN_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts "outline: netlist cells [format %.1f $netlist_area] um2, scan flops add [format %.1f $scan_area] um2"
puts "outline: placed estimate ([format %.1f $netlist_area] + [format %.1f $scan_area]) x $::env(TU_PLACEMENT_GROWTH) = [format %.1f $placed_area] um2"
puts "outline: core [format %.1f $placed_area] / $::env(TU_UTILIZATION) = [format %.1f $core_area] um2"
puts "outline: core $::env(TU_CORE_ROWS) rows x [format %.2f $row_height] = [format %.2f $core_height] um high, $core_sites sites x $site_width = [format %.2f $core_width] um wide"
puts "outline: die [format %.2f $die_width] x [format %.2f $die_height] um, utilization [format %.1f [expr {100.0 * $placed_area / ($core_width * $core_height)}]]%"

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
