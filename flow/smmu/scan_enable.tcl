# The placer's timing mode starts by removing every buffer, the stitch's
# scan-enable tree among them, and repair then rebuilt the whole net for
# fanout and slew, 30 levels deep. Once the cells are placed, the sinks get
# leaf buffers in groups of at most the kit's fanout, cut along the longer
# side, which later repair keeps. Repair buffers only the net above them.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set fanout 8

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# sinks, through the buffers and inverters that the placer's timing mode put
# between them and the port
set root [[$block findBTerm scan_en] getNet]
set sinks {}
set pending [list $root 0]
while {[llength $pending]} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            lappend pending [output_net $inst] [expr {$inverted ^ ($kind eq "inv")}]
            continue
        }
        if {$inverted} {
            error "scan enable: [$inst getName] takes the enable inverted"
        }
        # a partition's pin can lie far from the registers, so repair buffers it
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            $iterm disconnect
            $iterm connect $root
            continue
        }
        set box [$iterm getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
}

# A group is cut again while it spans more than the reach, so that no leaf
# drives a long wire.
set ::leaf_reach [expr {$::env(SMMU_SCAN_LEAF_REACH) * [$block getDbUnitsPerMicron]}]
proc split_sinks {sinks groups} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$groups <= 1} {
        if {$wide + $tall <= $::leaf_reach || [llength $sinks] == 1} {
            return [list $sinks]
        }
        set groups 2
    }
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $sinks]
    set first_groups [expr {$groups / 2}]
    set first [expr {int(round(double([llength $sorted]) * $first_groups / $groups))}]
    concat [split_sinks [lrange $sorted 0 $first-1] $first_groups] \
        [split_sinks [lrange $sorted $first end] [expr {$groups - $first_groups}]]
}

set leaves 0
foreach group [split_sinks $sinks [expr {int(ceil(double([llength $sinks]) / $fanout))}]] {
    set name scan_en_leaf_$leaves
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$leaf findITerm X] connect $net
    [$leaf findITerm A] connect $root
    set x 0
    set y 0
    foreach sink $group {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $net
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
    }
    $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    $leaf setDoNotTouch 1
    $net setDoNotTouch 1
    incr leaves
}

# buffers and inverters left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        set out [output_net $inst]
        if {$out eq "NULL" || [llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        set removed 1
    }
}
puts "scan enable: [llength $sinks] sinks on $leaves leaf buffers"
