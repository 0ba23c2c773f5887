source [file join [file dirname [info script]] session.tcl]

set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
if {[catch load_level figure]} {
    verdict "flat read, $label" 0 $figure
    finish
}
verdict "flat read, $label" 1 $figure

# Sign-off allows no unconstrained endpoint. An input that drives nothing is
# listed by check_setup as an endpoint, and it has no path to constrain. The
# command also lists pins that only a set_max_delay from an unclocked port
# times (shift mode's reset bypass), so a listed pin counts only when no
# constrained path reaches it.
set allowed_unconstrained 0

sta::with_output_to_variable setup_report { check_setup -verbose }
set findings {}
set kind ""
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count text]} {
        switch -regexp -- $text {
            {unconstrained endpoint} { set kind unconstrained }
            {missing set_input_delay} { set kind input_delay }
            {missing set_output_delay} { set kind output_delay }
            {unclocked} { set kind unclocked }
            {multiple clocks} { set kind multiple_clocks }
            {loop} { set kind loops }
            {generated clock} { set kind generated_clocks }
            {gating} { set kind gating }
            default { error "unknown finding of check_setup: $line" }
        }
        dict set findings $kind {}
    } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
        # spare flops, whose clock stays tied until a fix uses one
        if {$kind eq "unclocked" && [regexp {(^|/)spare_[^/]+/CLK$} $name]} {
            dict lappend findings spare_clocks $name
            continue
        }
        if {$kind eq "unconstrained"} {
            set port [get_ports -quiet $name]
            if {[llength $port] && [get_property $port direction] eq "input"
                    && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
                dict lappend findings unread_inputs $name
                continue
            }
            set end [expr {[llength $port] ? $port : [get_pins $name]}]
            if {[llength [find_timing_paths -to $end -path_delay min_max]]} {
                dict lappend findings bounded $name
                continue
            }
        }
        dict lappend findings $kind $name
    } elseif {[string trim $line] ne ""} {
        verdict "constraints complete, $label" 0 "unread line of check_setup: $line"
        finish
    }
}
set unconstrained [expr {[dict exists $findings unconstrained] ? [llength [dict get $findings unconstrained]] : 0}]
set hidden 0
foreach kind {unclocked multiple_clocks loops generated_clocks} {
    if {[dict exists $findings $kind]} {
        incr hidden [llength [dict get $findings $kind]]
    }
}
set notes {}
dict for {kind names} $findings {
    lappend notes "$kind [llength $names]"
}
set first [expr {$unconstrained ? " such as [lindex [dict get $findings unconstrained] 0]" : ""}]
verdict "constraints complete, $label" [expr {$unconstrained <= $allowed_unconstrained && !$hidden}] \
    "$unconstrained unconstrained endpoints$first (at most $allowed_unconstrained)[expr {[llength $notes] ? ", check_setup: [join $notes {, }]" : ""}]"

# slack, with recovery and removal in the setup and hold figures
set setup [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
verdict "flat setup, $label" [expr {$setup >= 0.0}] [format "WNS %+.3f ns, TNS %.3f ns" $setup $setup_tns]
verdict "flat hold, $label" [expr {$hold >= 0.0}] [format "worst %+.3f ns, TNS %.3f ns" $hold $hold_tns]

# The levels that a path's data passes, such as "u_tu2 > smmu"
proc levels_of {path_end} {
    set levels {}
    foreach point [get_property $path_end points] {
        set level [level_of [get_full_name [get_property $point pin]]]
        if {[lindex $levels end] ne $level} {
            lappend levels $level
        }
    }
    return [join $levels " > "]
}

proc describe {path_end} {
    set levels [levels_of $path_end]
    format "%+.3f ns  %s -> %s  (%s%s)" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
        $levels [expr {[string match "* > *" $levels] ? ", crosses a partition boundary" : ""}]
}

set report [open $::env(CHECK_REPORT) w]
puts $report "flat timing of $::env(CHECK_LEVEL), mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER)"
puts $report [format "setup WNS %+.3f ns TNS %.3f ns, hold worst %+.3f ns TNS %.3f ns" $setup $setup_tns $hold $hold_tns]
dict for {kind names} $findings {
    puts $report "check_setup $kind ([llength $names]): [join [lrange $names 0 19] { }][expr {[llength $names] > 20 ? " ..." : ""}]"
}

# worst paths, and the worst across each partition's boundary
set registers [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]
set crossing_worst {}
foreach {side title} {max setup min hold} {
    puts $report "\nworst $title paths"
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set crossing 0
    foreach path_end [lrange $ends 0 9] {
        set line [describe $path_end]
        puts $report "  $line"
        if {[string match "*crosses a partition boundary*" $line]} {
            incr crossing
        }
    }
    puts [format "figure: worst %s paths, %s: %+.3f ns, %d of the worst %d cross a partition boundary" \
        $title $label [get_property [lindex $ends 0] slack] $crossing [llength [lrange $ends 0 9]]]
    foreach path $partition_paths {
        foreach {kind limits} [list any {} "register to register" [list -from $registers -to $register_inputs]] {
            set ends [find_timing_paths -path_delay $side -through [get_pins $path/*] {*}$limits -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                puts $report "  $path: no $title path ($kind) crosses its boundary"
                continue
            }
            set worst [lindex $ends 0]
            puts $report "  worst across $path ($kind): [describe $worst]"
            dict lappend crossing_worst "$title ($kind)" [get_property $worst slack]
        }
    }
}
dict for {title values} $crossing_worst {
    puts [format "figure: %s across partition boundaries, %s: worst %+.3f ns" $title $label [lindex [lsort -real $values] 0]]
}

close $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $::env(CHECK_REPORT)

finish
