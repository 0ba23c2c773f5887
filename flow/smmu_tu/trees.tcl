# port buffers stay, since every switching port must meet one
proc removable_buffer {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        return 0
    }
    set out [[$inst findITerm X] getNet]
    expr {$out ne "NULL" && [llength [$out getBTerms]] == 0}
}

# the loads of a net through the buffers already on it
proc traced_loads {net buffers_name} {
    upvar $buffers_name buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[removable_buffer $inst]} {
            lappend buffers $inst
            lappend loads {*}[traced_loads [[$inst findITerm X] getNet] buffers]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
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

# Sinks are {x y iterm slack}. By slack, where one level of buffers is
# enough, the driver keeps the sinks with the least slack and as many buffers
# as the rest need at eight each. Otherwise every level is grouped by location.
proc build_tree {net sinks buffers prefix masters fanout by_slack} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set old_nets {}
    foreach buffer $buffers {
        lappend old_nets [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
    }
    foreach sink $sinks {
        [lindex $sink 2] disconnect
    }
    foreach old $old_nets {
        odb::dbNet_destroy $old
    }

    set level 0
    set inserted 0
    while {[llength $sinks] > $fanout} {
        set count [llength $sinks]
        set needed [expr {int(ceil(double($count - $fanout) / ($fanout - 1)))}]
        if {$by_slack && $needed <= $fanout} {
            set sorted [lsort -real -index 3 $sinks]
            set next [lrange $sorted 0 [expr {$fanout - $needed - 1}]]
            set groups [split_groups [lrange $sorted [expr {$fanout - $needed}] end] $needed]
        } else {
            set next {}
            set groups [split_groups $sinks [expr {int(ceil(double($count) / $fanout))}]]
        }
        set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set index 0
        foreach group $groups {
            while {[$block findInst "${prefix}${level}_$index"] ne "NULL"} {
                incr index
            }
            set name "${prefix}${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block "${name}_out"]
            [$buffer findITerm X] connect $out
            set x 0
            set y 0
            set slack [lindex $group 0 3]
            foreach sink $group {
                [lindex $sink 2] connect $out
                incr x [lindex $sink 0]
                incr y [lindex $sink 1]
                set slack [expr {min($slack, [lindex $sink 3])}]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A] $slack]
            incr index
            incr inserted
        }
        set sinks $next
        incr level
    }
    foreach sink $sinks {
        [lindex $sink 2] connect $net
    }
    return $inserted
}

proc sink {iterm slack} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $slack
}
