source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set column_width [expr {int(20.0 * $micron)}]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set input ""
        foreach pin {A CLK} {
            set candidate [$driver findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return ""
}

# scan flops and their places, by clock
set scan_masters [dict values $scan_equivalent]
set flops_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set clock [clock_port [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        dict lappend flops_of $clock [list $x $y $inst]
    }
}
# SCAN_CHAINS gives, for each clock port, the first scan port bit and the
# number of chains (clk:16:4 pclk:20:1), so that no chain mixes clocks
set plan {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock first count
    dict set plan $clock [list $first $count]
}
foreach clock [dict keys $flops_of] {
    if {![dict exists $plan $clock]} {
        error "scan stitch: [llength [dict get $flops_of $clock]] flops on clock '$clock', which SCAN_CHAINS does not list"
    }
}

# The flops of a clock are split into strips of equal count from west to east,
# and each strip is walked in columns up and down again, so that every chain
# starts and ends on the south edge where its scan pins are.
set order {}
dict for {clock entry} $plan {
    lassign $entry first count
    if {![dict exists $flops_of $clock] || [llength [dict get $flops_of $clock]] < $count} {
        error "scan stitch: too few scan flops on $clock for $count chains"
    }
    set flops [lsort -integer -index 0 [dict get $flops_of $clock]]
    set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set strip_index 0} {$strip_index < $count} {incr strip_index} {
        set strip [lrange $flops [expr {$strip_index * $per_chain}] [expr {($strip_index + 1) * $per_chain - 1}]]
        set west [lindex $strip 0 0]
        set east [lindex $strip end 0]
        set columns [expr {max(2, 2 * int(ceil(double($east - $west) / $column_width / 2.0)))}]
        set width [expr {max(1.0, double($east - $west + 1) / $columns)}]
        set walk {}
        foreach flop $strip {
            lassign $flop x y inst
            set column [expr {min($columns - 1, int(($x - $west) / $width))}]
            set height [expr {$column % 2 ? -$y : $y}]
            lappend walk [list $column $height $inst]
        }
        set walk [lsort -integer -index 1 $walk]
        set walk [lsort -integer -index 0 $walk]
        dict set order [expr {$first + $strip_index}] [lmap step $walk { lindex $step 2 }]
    }
}

# A chain must not end on the first stage of a synchronizer, whose capture at
# the end of shift would be unsafe, so the last other flop moves to the end.
proc first_stage {inst} {
    regexp {(^|\.)first(\[[0-9]+\])?\$} [$inst getName]
}

# a net that nothing reads any more goes, with the cells that only drove it
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dead_net $input
        }
    }
}

set stitched 0
dict for {chain members} $order {
    if {[first_stage [lindex $members end]]} {
        set index [llength $members]
        while {[incr index -1] >= 0 && [first_stage [lindex $members $index]]} {}
        if {$index < 0} {
            error "scan stitch: chain $chain holds only first stages of synchronizers"
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no scan ports for chain $chain"
    }
    set data [$scan_in getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $data
        set data [[$inst findITerm Q] getNet]
        if {$data eq "NULL"} {
            set data [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            [$inst findITerm Q] connect $data
        }
    }

    # the scan output leaves its constant driver for the last flop of the chain
    set old [$scan_out getNet]
    $scan_out connect $data
    if {$old ne "NULL"} {
        remove_dead_net $old
    }
    incr stitched [llength $members]
    puts "scan stitch: chain $chain has [llength $members] flops"
}
puts "scan stitch: $stitched flops in [dict size $order] chains"

# scan-enable tree
# Sinks are cut along the longer side into groups that one buffer drives, and
# the buffers of each level are grouped again until the port drives a group.
set fanout 8
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set enable [$block findNet scan_en]
set sinks {}
set pending [$enable getITerms]
while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]

    # buffers from synthesis are taken out, and their loads join the tree
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        foreach load [$out getITerms] {
            if {[$load getInst] ne $inst} {
                $load disconnect
                $load connect $enable
                lappend pending $load
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        continue
    }
    # a partition's pin can lie far from its origin
    set box [$iterm getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc split_groups {sinks groups} {
    if {$groups <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $sinks]
    set first_groups [expr {$groups / 2}]
    set first [expr {int(round(double([llength $sorted]) * $first_groups / $groups))}]
    concat [split_groups [lrange $sorted 0 $first-1] $first_groups] \
        [split_groups [lrange $sorted $first end] [expr {$groups - $first_groups}]]
}

set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
    set next {}
    set index 0
    foreach group [split_groups $sinks [expr {int(ceil(double([llength $sinks]) / $fanout))}]] {
        set name "scan_en_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach sink $group {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect $net
            incr x [lindex $sink 0]
            incr y [lindex $sink 1]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr buffers
    }
    set sinks $next
    incr level
}
foreach sink $sinks {
    [lindex $sink 2] connect $enable
}
puts "scan stitch: scan_en drives a tree of $buffers buffers in $level levels"

# the new buffers join the supply nets
global_connect
