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
set field_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master getName] eq "smmu_tu"} {
        lappend partitions $inst
        set partition_master $master
    } elseif {[string match "RM_IHPSG13_*" [$master getName]]} {
        set macro_area [expr {$macro_area + $area}]
        regexp {^(u_\w+?)(\.|$)} [$inst getName] -> wrapper
        dict set field_masters $wrapper $master
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $scan_equivalent [$master getName]]} {
            set twin [$db findMaster [dict get $scan_equivalent [$master getName]]]
            set scan_area [expr {$scan_area + [$twin getWidth] * double([$twin getHeight]) / $dbu / $dbu - $area}]
        }
    }
}
if {[llength $partitions] != 4 || [dict size $field_masters] != 11} {
    error "outline: needs four smmu_tu partitions and 11 macros, found [llength $partitions] and [dict size $field_masters]"
}
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set partition_area [expr {$partition_width * $partition_height}]

# macro field from the rows of the macro hook
source [file join [file dirname [info script]] macro_rows.tcl]
set halo $::env(SMMU_MACRO_HALO)
set field_width 0.0
set field_height $halo
set previous ""
foreach row $macro_rows {
    lassign $row orient wrappers
    set row_width [expr {($::env(SMMU_MACRO_GAP)) * ([llength $wrappers] - 1)}]
    set row_tall 0.0
    foreach wrapper $wrappers {
        set master [dict get $field_masters $wrapper]
        set row_width [expr {$row_width + [$master getWidth] / double($dbu)}]
        set row_tall [expr {max($row_tall, [$master getHeight] / double($dbu))}]
    }
    set field_width [expr {max($field_width, $row_width)}]
    if {$previous eq "R0"} {
        set field_height [expr {$field_height + $::env(SMMU_MACRO_BAND)}]
    } elseif {$previous eq "MX"} {
        set field_height [expr {$field_height + 2 * $halo}]
    }
    set field_height [expr {$field_height + $row_tall}]
    set previous $orient
}
set field_height [expr {$field_height + $::env(SMMU_MACRO_BAND)}]
set field_width [expr {$field_width + 2 * $halo}]

set channel [expr {floor($::env(SMMU_CHANNEL) / $row_height) * $row_height}]
set margin_x [expr {round($::env(SMMU_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(SMMU_CORE_MARGIN) / $row_height) * $row_height}]
set placed_cells [expr {($cell_area + $scan_area) * $::env(SMMU_CELL_GROWTH)}]
set free_area [expr {($placed_cells + $macro_area) / $::env(SMMU_UTILIZATION)}]
set aspect $::env(SMMU_ASPECT)

puts "outline: standard cells          [format %10.0f $cell_area] um2 as synthesized"
puts "outline: scan flops add          [format %10.0f $scan_area] um2"
puts "outline: as placed               [format %10.0f $placed_cells] um2 (x $::env(SMMU_CELL_GROWTH))"
puts "outline: macros                  [format %10.0f $macro_area] um2"
puts "outline: area outside partitions [format %10.0f $free_area] um2 at [expr {$::env(SMMU_UTILIZATION) * 100}]%"
puts "outline: partition               [format %10.0f $partition_area] um2 ([format %.2f $partition_width] x [format %.2f $partition_height])"
puts "outline: macro field needs       [format %.2f $field_width] x [format %.2f $field_height] um"

# Both targets together fix the die: its core holds the free area and the four
# partitions, and the die is SMMU_ASPECT times as wide as tall. The column then
# sets the partition height that this die wants, and the partition's area its
# width and core rows.
set core_need [expr {$free_area + 4 * $partition_area}]
set a $aspect
set b [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set ideal_core_height [expr {(-$b + sqrt($b * $b + 4 * $a * $core_need)) / (2 * $a)}]
set ideal_core_width [expr {$core_need / $ideal_core_height}]
set ideal_partition_height [expr {$ideal_core_height / 4 - $channel}]
set ideal_partition_width [expr {$partition_area / $ideal_partition_height}]
set extra_rows [expr {($ideal_partition_height - $partition_height) / $row_height}]
puts "outline: die for both targets    [format %.2f [expr {$ideal_core_width + 2 * $margin_x}]] x [format %.2f [expr {$ideal_core_height + 2 * $margin_y}]] um"
puts "outline: partition it wants      [format %.2f $ideal_partition_width] x [format %.2f $ideal_partition_height] um, [format %+.1f $extra_rows] rows against the partition as built"
puts "outline: field left in that die  [format %.2f [expr {$ideal_core_width - $::env(SMMU_WEST_STRIP) - $ideal_partition_width - $::env(SMMU_CORRIDOR) - $::env(SMMU_EAST_STRIP)}]] um"

# the die for the partition as built: height from the column, width from the area
set column [expr {4 * $partition_height + 4 * $channel}]
set core_height [expr {ceil($column / $row_height - 1e-6) * $row_height}]
set width_by_area [expr {($free_area + 4 * $partition_area) / $core_height}]
set width_by_rows [expr {$::env(SMMU_WEST_STRIP) + $partition_width + $::env(SMMU_CORRIDOR) \
                         + $field_width + $::env(SMMU_EAST_STRIP)}]
set core_width [expr {max($width_by_area, $width_by_rows)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

# The outline is frozen with the RTL of commit 5d2cc96. Later RTL moves the
# derived width (10,196 cells instead of 10,153 widened it by two sites), so
# the frozen width stands, and the derived one is only reported.
puts "outline: core width derived      [format %.2f $core_width] um"
if {[info exists ::env(SMMU_FROZEN_CORE)]} {
    lassign $::env(SMMU_FROZEN_CORE) frozen_width frozen_height
    if {abs($frozen_height - $core_height) > 0.005} {
        error "outline: the column needs a core [format %.2f $core_height] um tall, the frozen one is $frozen_height um"
    }
    if {$frozen_width < $width_by_rows} {
        error "outline: the frozen core is $frozen_width um wide, the field's rows need [format %.2f $width_by_rows] um"
    }
    set core_width $frozen_width
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set field_left [expr {$core_width - $::env(SMMU_WEST_STRIP) - $partition_width - $::env(SMMU_CORRIDOR) - $::env(SMMU_EAST_STRIP)}]
set reached [expr {($placed_cells + $macro_area) / ($core_width * $core_height - 4 * $partition_area)}]

puts "outline: channels                [format %.2f $channel] um (at most $::env(SMMU_CHANNEL) um, whole rows)"
puts "outline: core height by column   [format %.2f $core_height] um"
puts "outline: core width by area      [format %.2f $width_by_area] um"
puts "outline: core width by the field [format %.2f $width_by_rows] um"
puts "outline: field width left        [format %.2f $field_left] um (needs [format %.2f $field_width])"
puts "outline: south of the field      [format %.2f [expr {$core_height - $field_height}]] um"
puts "outline: core                    [format %.2f $core_width] x [format %.2f $core_height] um"
puts "outline: die                     [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]]"
puts "outline: utilization expected    [format %.1f [expr {$reached * 100}]]%"
if {$field_height > $core_height} {
    error "outline: the macro field is [format %.2f $field_height] um tall, the core [format %.2f $core_height] um"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
