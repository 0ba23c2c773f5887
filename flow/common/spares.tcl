# Spare cells for metal-only changes after tape-out. Clusters of a fixed mix
# stand on a regular grid over the rows, a few more stand near the logic that
# fixes are most likely to touch, and any row point left too far from a
# cluster gets one of its own. Every member input is tied low, outputs stay
# open, and the cells are fixed and kept from every later repair.

# hooks are sourced inside a procedure, so the procedures below share these
global spare_block spare_db spare_mix spare_tie_master spare_tie_fanout spare_search spare_rows spare_free spare_row_count spare_blocks spare_clusters spare_points

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set dbu [$spare_block getDbUnitsPerMicron]
set core [$spare_block getCoreArea]

# cluster mix, largest first so that the flop finds room nearest the target
set spare_mix {
    dff sg13g2_sdfrbpq_1
    mux2 sg13g2_mux2_2
    xor2 sg13g2_xor2_1
    a21oi sg13g2_a21oi_2
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    o21ai sg13g2_o21ai_1
    buf sg13g2_buf_2
    inv0 sg13g2_inv_2
    inv1 sg13g2_inv_2
    tiehi sg13g2_tiehi
    tielo sg13g2_tielo
}
set spare_tie_master [$spare_db findMaster sg13g2_tielo]
set spare_tie_fanout 8
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set fill_reach [expr {$::env(SPARE_FILL_REACH) * $dbu}]
set sample_step [expr {$::env(SPARE_SAMPLE_STEP) * $dbu}]
set spare_search [expr {60 * $dbu}]

# free stretches of each row
# Fixed cells (taps, macros, partitions, with their halos) and hard placement
# blockages are taken out. Soft blockages, which keep the placer out of the
# channels and the macro field, are rows like any other here. Movable cells
# are ignored, since legalization moves them round the fixed spares.
set spare_rows {}
foreach row [$spare_block getRows] {
    set site [$row getSite]
    if {[$site getClass] ne "CORE"} continue
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient] {}]
}
set spare_rows [lsort -integer -index 1 $spare_rows]
set row_height [expr {[lindex $spare_rows 0 3] - [lindex $spare_rows 0 1]}]

set obstacles {}
set spare_blocks {}
foreach inst [$spare_block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[[$inst getMaster] isBlock]} {
        lappend spare_blocks [lindex $obstacles end]
    }
}
foreach blockage [$spare_block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend spare_blocks [lindex $obstacles end]
}

set spare_row_count [llength $spare_rows]
set first_row_y [lindex $spare_rows 0 1]
set taken [dict create]
foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    for {set index 0} {$index < $spare_row_count} {incr index} {
        lassign [lindex $spare_rows $index] rx0 ry0 rx1 ry1
        if {$ry0 >= $y1} break
        if {$ry1 <= $y0 || $rx1 <= $x0 || $rx0 >= $x1} continue
        dict lappend taken $index [list [expr {max($x0, $rx0)}] [expr {min($x1, $rx1)}]]
    }
}
set spare_free {}
for {set index 0} {$index < $spare_row_count} {incr index} {
    lassign [lindex $spare_rows $index] rx0 ry0 rx1 ry1 site_width
    set stretches {}
    set x $rx0
    set cuts [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    foreach cut $cuts {
        lassign $cut c0 c1
        if {$c0 > $x} {
            lappend stretches [list $x $c0]
        }
        set x [expr {max($x, $c1)}]
    }
    if {$x < $rx1} {
        lappend stretches [list $x $rx1]
    }
    lappend spare_free $stretches
}

# the free spot of a row stretch nearest to x for a cell of the given width
proc spot {stretch x width row} {
    lassign $stretch a b
    lassign $row rx0 ry0 rx1 ry1 site_width
    set left [expr {$rx0 + (($a - $rx0 + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {$rx0 + (($b - $width - $rx0) / $site_width) * $site_width}]
    if {$right < $left} {
        return ""
    }
    set want [expr {$rx0 + int(round(double($x - $width / 2 - $rx0) / $site_width)) * $site_width}]
    return [expr {min(max($want, $left), $right)}]
}

# places one cell at the free spot nearest the target
proc place_cell {inst tx ty} {
    global spare_rows spare_free spare_search spare_row_count
    set master [$inst getMaster]
    set width [$master getWidth]
    set best ""
    for {set index 0} {$index < $spare_row_count} {incr index} {
        set row [lindex $spare_rows $index]
        set cy [expr {([lindex $row 1] + [lindex $row 3]) / 2}]
        set dy [expr {abs($cy - $ty)}]
        if {$dy > $spare_search} continue
        set stretch_index 0
        foreach stretch [lindex $spare_free $index] {
            if {[lindex $stretch 1] < $tx - $spare_search || [lindex $stretch 0] > $tx + $spare_search} {
                incr stretch_index
                continue
            }
            set x [spot $stretch $tx $width $row]
            if {$x ne ""} {
                set dx [expr {abs($x + $width / 2 - $tx)}]
                set distance [expr {$dx * $dx + $dy * $dy}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $index $stretch_index $x]
                }
            }
            incr stretch_index
        }
    }
    if {$best eq ""} {
        error "spares: no free row place within [expr {$spare_search / [[ord::get_db_block] getDbUnitsPerMicron]}] um of ($tx, $ty) for [$inst getName]"
    }
    lassign $best distance index stretch_index x
    set row [lindex $spare_rows $index]
    lassign [lindex $spare_free $index $stretch_index] a b
    set pieces {}
    if {$x > $a} {
        lappend pieces [list $a $x]
    }
    if {$x + $width < $b} {
        lappend pieces [list [expr {$x + $width}] $b]
    }
    lset spare_free $index [lreplace [lindex $spare_free $index] $stretch_index $stretch_index {*}$pieces]
    $inst setOrient [lindex $row 5]
    $inst setLocation $x [lindex $row 1]
    $inst setPlacementStatus FIRM
    return [list [expr {$x + $width / 2}] [expr {([lindex $row 1] + [lindex $row 3]) / 2}]]
}

# one cluster: its members, then tie cells for its inputs, all near the target
proc add_cluster {tx ty} {
    global spare_block spare_db spare_mix spare_tie_master spare_tie_fanout spare_clusters
    set index [format %03d [llength $spare_clusters]]
    set members {}
    set inputs {}
    set xs {}
    set ys {}
    foreach {kind master_name} $spare_mix {
        set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master_name] "spare_c${index}_$kind"]
        lappend members $inst
        lassign [place_cell $inst $tx $ty] x y
        lappend xs $x
        lappend ys $y
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {[$iterm isInputSignal] && $type in {SIGNAL CLOCK RESET SCAN}} {
                lappend inputs $iterm
            }
        }
    }
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $spare_block $spare_tie_master "spare_c${index}_in_lo$tie_index"]
        lappend members $tie
        lassign [place_cell $tie $tx $ty] x y
        lappend xs $x
        lappend ys $y
        set net [odb::dbNet_create $spare_block "spare_c${index}_lo$tie_index"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr tie_index
    }
    foreach inst $members {
        $inst setDoNotTouch 1
    }
    set count [llength $xs]
    lappend spare_clusters [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

# regular grid over the core
set spare_clusters {}
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($width) / $pitch))}]
set lines [expr {int(ceil(double($height) / $pitch))}]
set step_x [expr {$width / $columns}]
set step_y [expr {$height / $lines}]

proc inside_block {x y} {
    global spare_blocks
    foreach box $spare_blocks {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# row points, sampled along the middle of every row outside partitions,
# macros and hard blockages
set spare_points {}
foreach row $spare_rows {
    lassign $row rx0 ry0 rx1 ry1
    set y [expr {($ry0 + $ry1) / 2}]
    for {set x $rx0} {$x <= $rx1} {incr x $sample_step} {
        if {![inside_block $x $y]} {
            lappend spare_points $x $y
        }
    }
}
# A grid point inside a partition, a macro or a hard blockage moves to the
# nearest row point within half a pitch, unless a cluster already stands
# there. The fill below covers what is still too far.
proc nearest_point {x y limit} {
    global spare_points
    set best ""
    set best_distance $limit
    foreach {px py} $spare_points {
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column * 2 + 1) * $step_x / 2}]
        set y [expr {[$core yMin] + ($line * 2 + 1) * $step_y / 2}]
        if {[inside_block $x $y]} {
            set moved [nearest_point $x $y [expr {$pitch / 2}]]
            if {$moved eq ""} continue
            lassign $moved x y
            set crowded 0
            foreach cluster $spare_clusters {
                if {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y) < $pitch / 2} {
                    set crowded 1
                    break
                }
            }
            if {$crowded} continue
        }
        add_cluster $x $y
    }
}
set grid_clusters [llength $spare_clusters]

# more clusters near the logic named for likely fixes
# SPARE_NEAR lists groups of instance-name or port patterns (u_pending.*,
# port:miss_*); each group gets SPARE_NEAR_COUNT clusters round its centre.
set near_clusters 0
foreach group $::env(SPARE_NEAR) {
    set xs {}
    set ys {}
    foreach pattern [split $group ,] {
        if {[string match port:* $pattern]} {
            foreach bterm [$spare_block getBTerms] {
                if {[string match [string range $pattern 5 end] [$bterm getName]]} {
                    set box [$bterm getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        } else {
            foreach inst [$spare_block getInsts] {
                if {[string match $pattern [$inst getName]]} {
                    lassign [$inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
    }
    if {![llength $xs]} {
        error "spares: nothing matches $group"
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set cx [expr {min(max($cx, [$core xMin]), [$core xMax])}]
    set cy [expr {min(max($cy, [$core yMin]), [$core yMax])}]
    set count $::env(SPARE_NEAR_COUNT)
    for {set index 0} {$index < $count} {incr index} {
        set offset [expr {($index - ($count - 1) / 2.0) * $pitch / 4}]
        add_cluster [expr {int($cx + $offset)}] $cy
        incr near_clusters
    }
}

# The row point farthest from every cluster gets one of its own, until none
# is beyond the reach.
set nearest {}
foreach {x y} $spare_points {
    set best 1e30
    foreach cluster $spare_clusters {
        lassign $cluster cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    lappend nearest $best
}
set fill_clusters 0
while 1 {
    set worst 0
    set worst_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $fill_reach} break
    set x [lindex $spare_points [expr {2 * $worst_index}]]
    set y [lindex $spare_points [expr {2 * $worst_index + 1}]]
    add_cluster $x $y
    incr fill_clusters
    lassign [lindex $spare_clusters end] cx cy
    set index 0
    foreach {x y} $spare_points {
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < [lindex $nearest $index]} {
            lset nearest $index $distance
        }
        incr index
    }
}

set spares 0
foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
}
puts [format "spares: %d clusters (%d on the grid, %d near named logic, %d filling gaps), %d cells, farthest row point %.1f um" \
    [llength $spare_clusters] $grid_clusters $near_clusters $fill_clusters $spares [expr {$worst / $dbu}]]
global_connect
