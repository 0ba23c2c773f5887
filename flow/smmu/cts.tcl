source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc mean_arrival {pins property} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin $property]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc arrival_range {pins property} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin $property]
    }
    set values [lsort -real $values]
    return [format "%.3f to %.3f" [lindex $values 0] [lindex $values end]]
}

# The memories are taken off clk while the register tree is built, because the
# builder would balance them against the registers. They get a tree of their
# own below, clocked ahead of the registers.
set memories {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend memories $inst
        [$inst findITerm A_CLK] disconnect
    }
}
puts "cts: [llength $memories] memory clock pins taken off clk"

# register tree
# The partitions' timing views give the latency of their own trees
# (max_clock_tree_path), and the builder clocks their pins that much ahead of
# the top's registers, so registers on both sides of a boundary see one edge.
clock_tree_synthesis {*}$::env(SMMU_CTS_ARGS)

# memory tree from its own buffer beside the clock port
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {[$port_box xMin] / double($dbu)}]
set root_y [expr {[$port_box yMax] / double($dbu) + $::env(SMMU_CORE_MARGIN)}]
set memory_root [odb::dbInst_create $block [$db findMaster $::env(SMMU_MEMORY_ROOT_BUFFER)] memory_clock_root]
$memory_root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
$memory_root setPlacementStatus PLACED
[$memory_root findITerm A] connect [$clock_port getNet]
set memory_net [odb::dbNet_create $block memory_clock]
$memory_net setSigType CLOCK
[$memory_root findITerm X] connect $memory_net
foreach inst $memories {
    [$inst findITerm A_CLK] connect $memory_net
}
clock_tree_synthesis -clk_nets memory_clock {*}$::env(SMMU_CTS_ARGS)

# The builder may leave a small clock without a tree, and every clock pin
# must be driven by a clock buffer, so such a clock gets one at its port.
foreach clock_name {clk pclk} {
    set net [[$block findBTerm $clock_name] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct} {
        insert_buffer -net [$net getName] -buffer_cell $::env(SMMU_MEMORY_ROOT_BUFFER) \
            -buffer_name ${clock_name}_root -net_name ${clock_name}_root
        puts "cts: $clock_name drove $direct sinks without a tree and gets a root buffer"
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory tree branches
# The memories lie up to 1.7 mm apart, and the builder left branches of that
# length on one buffer: one of 1.6 mm reached 0.28 ns at the slow corner after
# the kit update, against the clock-path limit of 0.25 ns. A load of the
# memory tree whose slew is estimated above SMMU_MEMORY_SLEW, or a buffer of
# it whose way round the macros is longer than SMMU_BRANCH_REACH, gets a
# buffer halfway along its branch. The target leaves room for the routed
# detour, the sign-off extraction and the kit update's wires. The estimate
# misses long trunks: on the layout of the mended RTL a branch of about
# 990 um, estimated under 0.12 ns, read 0.255 ns at the slow corner once
# routed on Metal5.
proc pin_slew {name} {
    set pin [get_pins $name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A split buffer goes where the longer of its two wires is shortest. Clock
# wires cannot cross a macro north to south, because Metal4 is inside the
# macros and Metal5 runs east to west, so a wire that meets a macro goes round
# its nearer end. The buffer may stand only on a row, outside every halo.
# A branch from north of walk_cache_l1 to south of stream_cache once got its
# buffer at the midpoint, between the two macros where there is no row, and
# legalization moved it 126 um north; the branch then reached 0.32 ns.
set macro_boxes {}
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        set margin [expr {round($::env(SMMU_MACRO_HALO) * $dbu)}]
        set halo_box [list $margin $margin $margin $margin]
    } else {
        set halo_box [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $halo_box left bottom right top
    lappend keep_out [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc free_point {x y} {
    set step [expr {[$::block getDbUnitsPerMicron] * 2}]
    for {set distance 0} {$distance <= 200 * $step} {incr distance $step} {
        foreach {dx dy} [list 0 [expr {-$distance}] 0 $distance [expr {-$distance}] 0 $distance 0] {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {[inside $px $py $::row_boxes] && ![inside $px $py $::keep_out]} {
                return [list $px $py]
            }
        }
    }
    return [list $x $y]
}

# length of an upright wire at x from y0 to y1, with the way round each macro
# that it meets
proc upright_length {x y0 y1} {
    set length [expr {abs($y1 - $y0)}]
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
            set length [expr {$length + 2 * min($x - $bx0, $bx1 - $x)}]
        }
    }
    return $length
}

# the shorter of the two L-shaped wires between two points
proc wire_length {ax ay bx by} {
    set across [expr {abs($bx - $ax)}]
    return [expr {$across + min([upright_length $bx $ay $by], [upright_length $ax $ay $by])}]
}

proc split_point {x0 y0 x1 y1} {
    set candidates [list [free_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
    set middle [expr {($y0 + $y1) / 2}]
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {max($y0, $y1) > $by0 && min($y0, $y1) < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} {
            lappend candidates [free_point $bx0 $middle] [free_point $bx1 $middle]
        }
    }
    set best ""
    foreach candidate $candidates {
        lassign $candidate x y
        set longer [expr {max([wire_length $x0 $y0 $x $y], [wire_length $x $y $x1 $y1])}]
        if {$best eq "" || $longer < $best_length} {
            set best $candidate
            set best_length $longer
        }
    }
    return $best
}

set memory_tree_nets {}
foreach net [$block getNets] {
    if {[string match *memory_clock [$net getName]]} {
        lappend memory_tree_nets [$net getName]
    }
}
set splits 0
set worst_branch 0.0
foreach net_name $memory_tree_nets {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} continue
    foreach load $loads {
        set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
        set slew [pin_slew $load_name]
        set worst_branch [expr {max($worst_branch, $slew)}]
        lassign [pin_centre $driver] x0 y0
        lassign [pin_centre $load] x1 y1
        set length [expr {[wire_length $x0 $y0 $x1 $y1] / double($dbu)}]
        set trunk [string match clkbuf_* [[$load getInst] getName]]
        if {$slew <= $::env(SMMU_MEMORY_SLEW) && !($trunk && $length > $::env(SMMU_BRANCH_REACH))} continue
        lassign [split_point $x0 $y0 $x1 $y1] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        insert_buffer -buffer_cell $::env(SMMU_MEMORY_SPLIT_BUFFER) -load_pins [list $load_name] \
            -location $location -buffer_name memory_clock_split -net_name memory_clock_split
        estimate_parasitics -placement
        puts [format "cts: memory branch to %s, %.0f um, split at (%.1f, %.1f), slew %.3f ns, then %.3f ns" \
            $load_name $length {*}$location $slew [pin_slew $load_name]]
        incr splits
    }
}
puts [format "cts: memory tree's worst branch slew %.3f ns estimated at the slow corner, %d branches split" \
    $worst_branch $splits]

# Branches of the register tree between its buffers get the same split. The
# top gives the builder no distance between buffers, and on the layout of
# commit 4092f47 the root buffer of one gated clock drove three buffers up to
# 670 um away, the farthest of which took 0.261 ns at the slow corner after
# routing. The leaves, which drive registers at the builder's own slew aim,
# are left to it.
set branch_loads {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match *memory_clock $name]} continue
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend branch_loads $input
    }
}
set branch_splits 0
set long_branches {}
set worst_register_branch 0.0
foreach load $branch_loads {
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
    set slew [pin_slew $load_name]
    set worst_register_branch [expr {max($worst_register_branch, $slew)}]
    lassign [pin_centre $driver] x0 y0
    lassign [pin_centre $load] x1 y1
    set length [expr {[wire_length $x0 $y0 $x1 $y1] / double($dbu)}]
    if {$length > $::env(SMMU_BRANCH_REACH)} {
        lappend long_branches [list $load_name $driver $length]
        continue
    }
    if {$slew <= $::env(SMMU_BRANCH_SLEW)} continue
    lassign [split_point $x0 $y0 $x1 $y1] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $::env(SMMU_MEMORY_SPLIT_BUFFER) -load_pins [list $load_name] \
        -location $location -buffer_name clock_split -net_name clock_split
    estimate_parasitics -placement
    puts [format "cts: register branch to %s split at (%.1f, %.1f), slew %.3f ns, then %.3f ns" \
        $load_name {*}$location $slew [pin_slew $load_name]]
    incr branch_splits
}

# A branch whose way round the macros is longer than SMMU_BRANCH_REACH gets a
# driver of its own beside the branch's driver. The estimate takes no detour.
# On the layout with spare cells, two branches of 707 and 595 um by this
# measure were routed round the macro column and read 0.25 ns at their ends,
# where their shared driver's output read 0.15 ns.
foreach branch $long_branches {
    lassign $branch load_name driver length
    lassign [pin_centre $driver] x0 y0
    lassign [free_point $x0 $y0] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set slew [pin_slew $load_name]
    insert_buffer -buffer_cell $::env(SMMU_MEMORY_ROOT_BUFFER) -load_pins [list $load_name] \
        -location $location -buffer_name clock_split -net_name clock_split
    estimate_parasitics -placement
    puts [format "cts: register branch to %s, %.0f um round the macros, driven from (%.1f, %.1f), slew %.3f ns, then %.3f ns" \
        $load_name $length {*}$location $slew [pin_slew $load_name]]
    incr branch_splits
}
puts [format "cts: register tree's worst branch slew %.3f ns estimated at the slow corner, %d branches split" \
    $worst_register_branch $branch_splits]

# far registers of the leaves
# A leaf cluster can take a register far from the rest. On the layout with
# spare cells one leaf drove five registers within 100 um and one 440 um away,
# whose clock pin read 0.200 ns at the slow corner and 0.167 ns at the typical
# one, over sign-off's 150 ps. A register farther than SMMU_LEAF_REACH from
# its leaf's driver moves to the nearest leaf of the same clock net within
# the reach that has room under the fanout limit, which keeps its arrival.
# Only where there is none does it get a buffer halfway, which makes it later.
set leaves_of {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> clock_net]} continue
    set driver [$inst findITerm X]
    if {$driver eq "NULL" || [$driver getNet] eq "NULL"} continue
    dict lappend leaves_of $clock_net $driver
}
proc sink_count {driver} {
    return [expr {[llength [[$driver getNet] getITerms]] - 1}]
}
set far_registers {}
dict for {clock_net drivers} $leaves_of {
    foreach driver $drivers {
        lassign [pin_centre $driver] x0 y0
        foreach load [[$driver getNet] getITerms] {
            if {[$load isOutputSignal] || ![regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} continue
            lassign [pin_centre $load] x1 y1
            set length [expr {[wire_length $x0 $y0 $x1 $y1] / double($dbu)}]
            if {$length > $::env(SMMU_LEAF_REACH)} {
                lappend far_registers [list $load $driver $clock_net $length]
            }
        }
    }
}
set moved 0
foreach far $far_registers {
    lassign $far load driver clock_net length
    set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
    lassign [pin_centre $driver] x0 y0
    lassign [pin_centre $load] x1 y1
    set slew [pin_slew $load_name]
    set best ""
    set best_length $::env(SMMU_LEAF_REACH)
    foreach other [dict get $leaves_of $clock_net] {
        if {$other eq $driver || [sink_count $other] >= $::env(CTS_CLUSTER_SIZE)} continue
        lassign [pin_centre $other] ox oy
        set other_length [expr {[wire_length $ox $oy $x1 $y1] / double($dbu)}]
        if {$other_length < $best_length} {
            set best $other
            set best_length $other_length
        }
    }
    if {$best ne ""} {
        $load disconnect
        $load connect [$best getNet]
        estimate_parasitics -placement
        puts [format "cts: register %s, %.0f um from its leaf, moved to %s at %.0f um, slew %.3f ns, then %.3f ns" \
            $load_name $length [[$best getInst] getName] $best_length $slew [pin_slew $load_name]]
        incr moved
        continue
    }
    lassign [split_point $x0 $y0 $x1 $y1] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $::env(SMMU_LEAF_SPLIT_BUFFER) -load_pins [list $load_name] \
        -location $location -buffer_name clock_split -net_name clock_split
    estimate_parasitics -placement
    puts [format "cts: register %s, %.0f um from its leaf, split at (%.1f, %.1f), slew %.3f ns, then %.3f ns" \
        $load_name $length {*}$location $slew [pin_slew $load_name]]
}
puts "cts: [llength $far_registers] registers farther than $::env(SMMU_LEAF_REACH) um from their leaf, $moved moved to another leaf"

# clock trunks
# The nets between the trees' buffers run up to 1.8 mm round the macros. On
# Metal2 and Metal3 one of them read 0.31 ns of slew extracted against
# 0.07 ns estimated, so they take Metal4 and Metal5, which have a third of the
# resistance, as the translated buses do. The nets that drive registers,
# memories and partitions stay on the lower layers.
proc clock_trunk {net} {
    set driven 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            if {![regexp {^(clkbuf_|clock_split|memory_clock_)} [$inst getName]]} {
                return 0
            }
            set driven 1
        } elseif {![regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return $driven
}
set trunks {}
foreach net [$block getNets] {
    if {[clock_trunk $net]} {
        lappend trunks [$net getName]
    }
}
source $::env(PNR_NET_LAYERS_TCL)
route_nets_on_layers $::env(SMMU_CLOCK_TRUNK_LAYERS) [get_nets $trunks]
estimate_parasitics -placement
puts "cts: [llength $trunks] clock trunk nets on $::env(SMMU_CLOCK_TRUNK_LAYERS)"

# sinks by kind
set registers {}
set partition_pins {}
set memory_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && ![string match spare_* [$inst getName]]} {
        set pin [get_pins [$inst getName]/CLK]
        if {[get_property [lindex [get_property $pin clocks] 0] name] eq "clk"} {
            lappend registers $pin
        }
    } elseif {$master eq "smmu_tu"} {
        lappend partition_pins [get_pins [$inst getName]/clk]
    } elseif {[string match RM_IHPSG13_* $master]} {
        lappend memory_pins [get_pins [$inst getName]/A_CLK]
    }
}

# memory advance
# The memories take their clock early by at least SMMU_MACRO_ADVANCE at the
# slow corner, which meets the hold of their data inputs. Buffers go in ahead
# of the memory tree's root while the advance is over that by more than the
# delay of one buffer.
set advance_target $::env(SMMU_MACRO_ADVANCE)
set trims 0
while {1} {
    set advance [expr {[mean_arrival $registers arrival_max_rise] - [mean_arrival $memory_pins arrival_max_rise]}]
    puts [format "cts: memories %.3f ns ahead of the registers at the slow corner" $advance]
    if {$advance - $advance_target < $::env(SMMU_MACRO_TRIM_STEP) || $trims >= 20} {
        break
    }
    insert_buffer -buffer_cell $::env(SMMU_MACRO_TRIM_BUFFER) -load_pins [list memory_clock_root/A] \
        -location [list $root_x $root_y] -buffer_name memory_clock_delay -net_name memory_clock_delay
    estimate_parasitics -placement
    incr trims
}

# When the memory tree is too slow for the advance, the register tree, and
# the partitions with it, starts later instead. Buffers go in between the
# clock port and the register tree's root while the advance is short of the
# target. The routed registers came out up to 0.18 ns earlier than these
# estimates, so the advance is not held below the target.
set register_delays 0
while {$advance < $advance_target && $register_delays < 6} {
    set roots {}
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] ne "memory_clock_root" && [$iterm isInputSignal]} {
            lappend roots [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    insert_buffer -buffer_cell $::env(SMMU_MACRO_TRIM_BUFFER) -load_pins $roots \
        -location [list $root_x $root_y] -buffer_name register_clock_delay -net_name register_clock_delay
    estimate_parasitics -placement
    incr register_delays
    set advance [expr {[mean_arrival $registers arrival_max_rise] - [mean_arrival $memory_pins arrival_max_rise]}]
    puts [format "cts: register tree one buffer later, memories %.3f ns ahead" $advance]
}
if {$advance < $advance_target} {
    puts [format "cts: the memory tree is too slow for an advance of %.2f ns" $advance_target]
}
set_dont_touch [get_cells -quiet register_clock_delay*]
set memory_chain [list memory_clock_root]
foreach inst [$block getInsts] {
    if {[string match memory_clock_delay* [$inst getName]]} {
        lappend memory_chain [$inst getName]
    }
}
set_dont_touch [get_cells $memory_chain]
puts "cts: $trims delay buffers ahead of the memory tree"

# partition alignment
# The builder clocks each partition's pin ahead of the top's registers by the
# latency in the partition's view, but has left the two sets of registers up
# to 0.25 ns apart. Buffers go in just south of a partition's clock pin while
# its registers are early by more than half a buffer's delay beyond
# SMMU_PARTITION_EARLY. A partition is kept a little early because each
# master-side port brings it 240 inputs and takes 90 outputs, and whichever
# side the alignment leaves short of hold gets padded bit by bit.
set latency_file [open $::env(SMMU_TU_LATENCY)]
set partition_latency [string trim [read $latency_file]]
close $latency_file
foreach pin $partition_pins {
    set pin_name [get_full_name $pin]
    set partition [lindex [split $pin_name /] 0]
    set pin_box [[[$block findInst $partition] findITerm clk] getBBox]
    set location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 4.0}]]
    set trims 0
    while {1} {
        set early [expr {[mean_arrival $registers arrival_max_rise] - [get_property $pin arrival_max_rise] - $partition_latency}]
        if {$early < $::env(SMMU_PARTITION_EARLY) + $::env(SMMU_PARTITION_TRIM_STEP) / 2 || $trims >= 6} {
            break
        }
        insert_buffer -buffer_cell $::env(SMMU_PARTITION_TRIM_BUFFER) -load_pins [list $pin_name] \
            -location $location -buffer_name ${partition}_clock_delay -net_name ${partition}_clock_delay
        estimate_parasitics -placement
        incr trims
    }
    puts [format "cts: %s registers %.3f ns before the top's at the slow corner, %d delay buffers" $partition $early $trims]
}
set_dont_touch [get_cells -quiet *_clock_delay*]

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before any repair.
set ::clock_tree_built 1
set ::port_reference_corner fast
read_sdc $::env(SMMU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree figures
# Arrivals are late ones at the slow corner and early ones at the fast corner.
foreach {label pins} [list registers $registers memories $memory_pins partition_pins $partition_pins] {
    puts [format "cts: %-15s slow %.3f ns (%s), fast %.3f ns (%s)" $label \
        [mean_arrival $pins arrival_max_rise] [arrival_range $pins arrival_max_rise] \
        [mean_arrival $pins arrival_min_rise] [arrival_range $pins arrival_min_rise]]
}
foreach pin $partition_pins {
    puts [format "cts: %-15s slow %.3f ns, fast %.3f ns" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 3
}

# hold at the memory inputs, before any repair
proc memory_hold {memories corner} {
    set worst 1e9
    set failing 0
    foreach inst $memories {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
            if {![llength $paths]} continue
            set slack [get_property [lindex $paths 0] slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                incr failing
            }
        }
    }
    return [list $worst $failing]
}
foreach corner {slow fast} {
    lassign [memory_hold $memories $corner] worst failing
    puts [format "cts: memory inputs at %s, worst hold %.3f ns, %d failing" $corner $worst $failing]
}

# Setup repair pads hold too, so hold cells are counted from here. It may pad
# with delay cells, because barring them there cost 430 more buffers to save
# about 20 delay cells.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing_helper -setup

# Hold is mended with buffers first, because the kit update bans the delay
# cells. Only endpoints that buffers cannot reach get delay cells.
set_dont_use $::env(SMMU_DELAY_CELLS)
repair_timing_helper -hold {*}$::env(PNR_HOLD_ARGS)
unset_dont_use $::env(SMMU_DELAY_CELLS)
if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing_helper -hold {*}$::env(PNR_HOLD_ARGS)
}

# hold cells against the cell area, and those on the memory inputs
set memory_nets [dict create]
foreach inst $memories {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set memory_nets [[$iterm getNet] getName] 1
        }
    }
}
set hold_count 0
set hold_area 0.0
set delay_count 0
set memory_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $before [$inst getName]]} continue
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    if {[string match sg13g2_dlygate* [$master getName]]} {
        incr delay_count
    }
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $memory_nets [[$output getNet] getName]]} {
        incr memory_count
    }
}
puts [format "cts: hold cells %d (%d delay cells, %d on memory inputs), %.1f um2, %.2f%% of %.1f um2 of cells" \
    $hold_count $delay_count $memory_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

source [file join $::env(SMMU_FLOW) port_buffers.tcl]
source [file join $::env(SMMU_FLOW) bus_repeaters.tcl]

# legal placement
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "cts: %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
foreach corner {slow fast} {
    lassign [memory_hold $memories $corner] worst failing
    puts [format "cts: memory inputs at %s after repair, worst hold %.3f ns, %d failing" $corner $worst $failing]
}
report_design_area

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
