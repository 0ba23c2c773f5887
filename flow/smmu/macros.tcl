set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc snap {value grid origin} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# partitions: one column at the west, u_tu0 at the south, each above a channel
set channel [expr {floor($::env(SMMU_CHANNEL) / $row_height) * $row_height}]
set x [expr {$core_x + round($::env(SMMU_WEST_STRIP) / $site_width) * $site_width}]
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "smmu_tu"} {
        continue
    }
    if {![regexp {u_tu(\d+)$} [$inst getName] -> unit]} {
        error "macros: cannot tell the unit of [$inst getName]"
    }
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {$core_y + $channel + $unit * ($height + $channel)}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "macros: [$inst getName] at [format {%.2f %.2f} $x $y] R0"
    dict set partition_units $unit $inst
    incr partitions
}
if {$partitions != 4} {
    error "macros: found $partitions smmu_tu instances, expected 4"
}

# The partitions' abstracts close every routing layer up to Metal5, so each
# channel's wires can leave only by its east mouth, where they turn into the
# corridor. Cells placed in a channel or at its mouth take the tracks that
# those wires need, so soft blockages keep the placer out of both.
# Legalization may still put a buffer or a diode there.
set mouth [expr {round($::env(SMMU_CHANNEL_MOUTH) * $dbu)}]
set bottom [$core yMin]
foreach unit [lsort -integer [dict keys $partition_units]] {
    set inst [dict get $partition_units $unit]
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$core xMin] $bottom [expr {[$box xMax] + $mouth}] [$box yMin]]
    $blockage setSoft
    puts "macros: channel below [$inst getName] kept free of cells up to x [format %.2f [expr {([$box xMax] + $mouth) / double($dbu)}]]"
    set bottom [$box yMax]
}

proc macro_of {block wrapper} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]] \
                && [regexp "^[string map {. \\.} $wrapper](\\.|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] macros in $wrapper"
    }
    return [lindex $found 0]
}

# SRAM rows from the north, east-aligned, so that the corridor west of the
# field takes whatever width the outline leaves
source [file join [file dirname [info script]] macro_rows.tcl]

set halo $::env(SMMU_MACRO_HALO)
set east [expr {[$core xMax] / double($dbu) - $::env(SMMU_EAST_STRIP) - $halo}]
set top [expr {[$core yMax] / double($dbu) - $halo}]
set placed 0
foreach row $macro_rows {
    lassign $row orient wrappers
    set insts {}
    foreach wrapper $wrappers {
        lappend insts [macro_of $block $wrapper]
    }
    set height 0
    foreach inst $insts {
        set height [expr {max($height, [[$inst getMaster] getHeight] / double($dbu))}]
    }
    set y [snap [expr {$top - $height}] $row_height $core_y]

    # east to west, the last macro against the east strip
    set x $east
    foreach inst [lreverse $insts] {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set x [snap [expr {$x - $width}] $site_width $core_x]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM

        # The placer reads a halo in the macro's own frame, where the pins are at
        # the bottom. That edge keeps two microns, which drops any row whose
        # Metal1 rail would lie on the macro's own Metal1 or too close to it for
        # the rail's via stack.
        set keep [expr {round($halo * $dbu)}]
        odb::dbBox_create $inst $keep [expr {round(2.0 * $dbu)}] $keep $keep
        puts "macros: [$inst getName] at [format {%.2f %.2f} $x $y] $orient"
        set x [expr {$x - $::env(SMMU_MACRO_GAP)}]
        incr placed
    }

    # a pin edge faces a band, the other edges face each other across two halos
    if {$orient eq "R0"} {
        set top [expr {$y - $::env(SMMU_MACRO_BAND)}]
    } else {
        set top [expr {$y - 2 * $halo}]
    }
}
if {$placed != 11} {
    error "macros: placed $placed macros, expected 11"
}
