if {[info exists ::env(SMMU_OUTLINE_DB)]} {
    read_db $::env(SMMU_OUTLINE_DB)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findLib sg13g2_stdcell] findSite $::env(PLACE_SITE)]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# areas by kind, each flop at the size of its scan twin
source $::env(SMMU_COMMON)/scan_cells.tcl
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master getName] eq "smmu_tu"} {
        lappend partitions $inst
        set partition_master $master
    } elseif {[string match "RM_IHPSG13_*" [$master getName]]} {
        set macro_area [expr {$macro_area + $area}]
        if {[regexp {u_stlb_tag0[^0-9]} [$inst getName]]} {
            set tag_master $master
        }
        if {[regexp {u_stlb_data0[^0-9]} [$inst getName]]} {
            set data_master $master
        }
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $scan_equivalent [$master getName]]} {
            set twin [$db findMaster [dict get $scan_equivalent [$master getName]]]
            set scan_area [expr {$scan_area + [$twin getWidth] * double([$twin getHeight]) / $dbu / $dbu - $area}]
        }
    }
}
if {[llength $partitions] != 4 || ![info exists tag_master] || ![info exists data_master]} {
    error "outline: needs four smmu_tu partitions and the shared-TLB macros, found [llength $partitions] partitions"
}
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set partition_area [expr {4 * $partition_width * $partition_height}]

# height from the column: four partitions, each above a channel of whole rows
set channel [expr {floor($::env(SMMU_CHANNEL) / $row_height) * $row_height}]
set column [expr {4 * $partition_height + 4 * $channel}]
set core_height [expr {ceil($column / $row_height - 1e-6) * $row_height}]

# width from the utilization, which leaves the partitions out
set placed_cells [expr {($cell_area + $scan_area) * $::env(SMMU_CELL_GROWTH)}]
set free_area [expr {($placed_cells + $macro_area) / $::env(SMMU_UTILIZATION)}]
set width_by_area [expr {($free_area + $partition_area) / $core_height}]

# width from a row of the macro field, beside the column and the corridor
set halo $::env(SMMU_MACRO_HALO)
set field [expr {([$tag_master getWidth] + [$data_master getWidth]) / double($dbu) + $::env(SMMU_MACRO_GAP)}]
set width_by_rows [expr {$::env(SMMU_WEST_STRIP) + $partition_width + $::env(SMMU_CORRIDOR) \
                         + $halo + $field + $halo + $::env(SMMU_EAST_STRIP)}]

set core_width [expr {max($width_by_area, $width_by_rows)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set margin_x [expr {round($::env(SMMU_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(SMMU_CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set reached [expr {($placed_cells + $macro_area) / ($core_width * $core_height - $partition_area)}]

puts "outline: standard cells          [format %10.0f $cell_area] um2 as synthesized"
puts "outline: scan flops add          [format %10.0f $scan_area] um2"
puts "outline: as placed               [format %10.0f $placed_cells] um2 (x $::env(SMMU_CELL_GROWTH))"
puts "outline: macros                  [format %10.0f $macro_area] um2"
puts "outline: partitions              [format %10.0f $partition_area] um2 (4 x [format %.2f $partition_width] x [format %.2f $partition_height])"
puts "outline: channels                [format %.2f $channel] um (at most $::env(SMMU_CHANNEL) um, whole rows)"
puts "outline: core height             [format %.2f $core_height] um"
puts "outline: core width by area      [format %.2f $width_by_area] um at [expr {$::env(SMMU_UTILIZATION) * 100}]%"
puts "outline: core width by the rows  [format %.2f $width_by_rows] um (field [format %.2f $field] um)"
puts "outline: core                    [format %.2f $core_width] x [format %.2f $core_height] um"
puts "outline: die                     [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"
puts "outline: utilization expected    [format %.1f [expr {$reached * 100}]]%"

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
