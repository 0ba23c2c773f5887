source [file join [file dirname [info script]] session.tcl]

set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
if {[catch load_level figure]} {
    verdict "clocked registers, $label" 0 $figure
    finish
}

# The macros take clk at least 0.9 ns ahead of the top's registers at the
# slow corner, which their data-input hold asks for. The tree script stops
# within one buffer (0.13 ns) above that on its placement estimate, and the
# routed layout added 0.10 ns to that estimate, so up to 0.3 ns above the
# target is accepted.
set macro_advance 0.9
set macro_advance_over 0.3

# The partitions' registers are clocked together with the top's. Their mean
# arrival is held within 2% of the period of the top's, the window that
# sign-off gives registers on port paths around the mean.
set partition_window_share 0.02

# Arrivals are taken midway between early and late, from the rising edge at
# each pin. Clock gates drive clocks and are no sinks of the tree.
set arrivals {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    # spare flops, at this level or in a partition, whose clock is tied until a fix uses one
    if {[regexp {(^|/)spare_[^/]+/[^/]+$} $name]} continue
    set cell [get_property $pin instance]
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        lappend unclocked $name
        continue
    }
    set group [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "macros" : "[level_of $name] registers"}]
    foreach clock $clocks {
        dict lappend arrivals [get_name $clock] $group [expr {($late + $early) / 2.0}]
    }
}
verdict "clocked registers, $label" [expr {![llength $unclocked] && [dict size $arrivals]}] \
    "[llength $unclocked] register clock pins without a propagated clock[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"
if {![dict size $arrivals]} {
    finish
}

# spread, mean and latest arrival of each group
proc summary {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [lindex $values 0] $mean [lindex $values end]
}

set report [open $::env(CHECK_REPORT) w]
puts $report "clock arrivals of $::env(CHECK_LEVEL), mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER), midway between early and late (ns)"
puts $report [format "%-8s %-20s %6s %8s %8s %8s %8s" clock sinks count first mean last spread]
set means {}
dict for {clock groups} $arrivals {
    set everything {}
    foreach {group value} $groups {
        dict lappend by_group $group $value
    }
    dict for {group values} $by_group {
        lassign [summary $values] count first mean last
        dict set means $clock $group $mean
        puts $report [format "%-8s %-20s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group $count $first $mean $last [expr {$last - $first}]]
        if {$group ne "macros"} {
            lappend everything {*}$values
        }
        if {[string match "* registers" $group]} {
            puts [format "figure: clock %s %s, %s: %d registers, insertion %.3f ns mean, %.3f ns latest, spread %.3f ns" \
                $clock [lindex $group 0] $label $count $mean $last [expr {$last - $first}]]
        }
    }
    unset by_group
    if {[llength $partition_paths] && [llength $everything]} {
        lassign [summary $everything] count first mean last
        puts $report [format "%-8s %-20s %6d %8.3f %8.3f %8.3f %8.3f" $clock "all registers" $count $first $mean $last [expr {$last - $first}]]
        puts [format "figure: clock %s all levels, %s: %d registers, insertion %.3f ns mean, %.3f ns latest, spread %.3f ns" \
            $clock $label $count $mean $last [expr {$last - $first}]]
    }
}
close $report

# macro clock advance against the top's registers
if {[llength $partition_paths] && ![dict exists $means clk macros]} {
    verdict "macro clock advance, $label" 0 "no macro clock pin on clk"
} elseif {[dict exists $means clk macros]} {
    set advance [expr {[dict get $means clk "$::env(CHECK_LEVEL) registers"] - [dict get $means clk macros]}]
    if {$::env(CHECK_CORNER) eq "slow"} {
        verdict "macro clock advance, $label" \
            [expr {$advance >= $macro_advance && $advance <= $macro_advance + $macro_advance_over}] \
            [format "%.3f ns ahead of the top's registers (plan %.2f to %.2f ns)" $advance $macro_advance \
                [expr {$macro_advance + $macro_advance_over}]]
    } else {
        puts [format "figure: macro clock advance, %s: %.3f ns ahead of the top's registers (the plan sets it at the slow corner)" $label $advance]
    }
}

# partitions' registers against the top's
if {[llength $partition_paths]} {
    set window [expr {$partition_window_share * [get_property [get_clocks clk] period]}]
    set offsets {}
    set worst 0.0
    foreach path $partition_paths {
        if {![dict exists $means clk "$path registers"]} {
            verdict "partition registers against the top's, $label" 0 "no registers on clk in $path"
            finish
        }
        set offset [expr {[dict get $means clk "$path registers"] - [dict get $means clk "$::env(CHECK_LEVEL) registers"]}]
        lappend offsets [format "%s %+.3f" $path $offset]
        set worst [expr {max($worst, abs($offset))}]
    }
    verdict "partition registers against the top's, $label" [expr {$worst <= $window}] \
        "[join $offsets {, }] ns (within [format %.3f $window] ns)"
}

finish
