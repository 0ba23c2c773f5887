source $::env(SMMU_COMMON)/scan_cells.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set column_width [expr {int(20.0 * $micron)}]
set scan_masters [dict values $scan_equivalent]

# clock port of a flop, traced back through clock gates and buffers
proc clock_port {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set pin [$driver findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$driver findITerm A]
        }
        if {$pin eq "NULL"} {
            return ""
        }
    }
    return ""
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

proc first_stage {inst} {
    regexp {(^|\.)first(\[[0-9]+\])?\$} [$inst getName]
}

# scan flops by clock
# Each clock gets chains of its own (SMMU_SCAN_CHAINS: clock port, first scan
# port, chain count), so that no chain mixes clocks. The partitions' chains pass
# through their own ports and are left alone.
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        dict lappend domains [clock_port $inst] [list $x $y $inst]
    }
}
set planned [lmap {port first count} $::env(SMMU_SCAN_CHAINS) { set port }]
foreach port [dict keys $domains] {
    if {$port ni $planned} {
        error "scan stitch: [llength [dict get $domains $port]] scan flops on '$port', which has no chains"
    }
}

# strips from west to east, each walked up and down in columns
set stitched 0
foreach {port first count} $::env(SMMU_SCAN_CHAINS) {
    if {![dict exists $domains $port]} {
        error "scan stitch: no scan flops on $port"
    }
    set flops [lsort -integer -index 0 [dict get $domains $port]]
    set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set west [lindex $strip 0 0]
        set east [lindex $strip end 0]
        set columns [expr {max(2, 2 * int(ceil(double($east - $west) / $column_width / 2.0)))}]
        set width [expr {max(1.0, double($east - $west + 1) / $columns)}]
        set walk {}
        foreach flop $strip {
            lassign $flop x y inst
            set column [expr {min($columns - 1, int(($x - $west) / $width))}]
            lappend walk [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        set walk [lsort -integer -index 1 $walk]
        set members [lmap step [lsort -integer -index 0 $walk] { lindex $step 2 }]

        # no chain ends on the first stage of a synchronizer
        set last [expr {[llength $members] - 1}]
        while {$last > 0 && [first_stage [lindex $members end]]} {
            set members [concat [lrange $members 0 $last-2] [list [lindex $members end] [lindex $members end-1]]]
            incr last -1
        }
        if {[first_stage [lindex $members end]]} {
            error "scan stitch: a chain on $port can only end on a synchronizer"
        }

        set bit [expr {$first + $chain}]
        set scan_in [$block findBTerm "scan_in\[$bit\]"]
        set scan_out [$block findBTerm "scan_out\[$bit\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan stitch: no scan ports for chain $bit"
        }
        set data [$scan_in getNet]
        foreach inst $members {
            [$inst findITerm SCD] connect $data
            set data [[$inst findITerm Q] getNet]
            if {$data eq "NULL"} {
                set data [odb::dbNet_create $block "scan_chain${bit}_[$inst getName]"]
                [$inst findITerm Q] connect $data
            }
        }
        set old [$scan_out getNet]
        $scan_out connect $data
        if {$old ne "NULL"} {
            remove_dead_net $old
        }
        incr stitched [llength $members]
        puts "scan stitch: chain $bit on $port has [llength $members] flops"
    }
}
puts "scan stitch: $stitched flops in [expr {[llength $::env(SMMU_SCAN_CHAINS)] / 3}] clock domains"
