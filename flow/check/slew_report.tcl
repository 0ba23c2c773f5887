source [file join [file dirname [info script]] session.tcl]

set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
if {[catch load_level figure]} {
    verdict "slew distribution read, $label" 0 $figure
    finish
}

# bins in ns, by the kind of path that a pin lies on
set edges {0.25 0.5 0.75 1.0 1.25 1.5 2.0}
foreach kind {data clock} {
    set count($kind) 0
    set worst($kind) {"" 0.0}
    foreach edge [concat $edges inf] {
        set bin($kind,$edge) 0
    }
}

# driver pins only, since a net's loads see its driver's edge plus the wire
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        continue
    }
    set kind [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
    set slew 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach edge {rise fall} {
            set value [get_property $load slew_max_$edge]
            if {$value ne ""} {
                set slew [expr {max($slew, $value)}]
            }
        }
    }
    incr count($kind)
    foreach edge [concat $edges inf] {
        if {$edge eq "inf" || $slew <= $edge} {
            incr bin($kind,$edge)
            break
        }
    }
    if {$slew > [lindex $worst($kind) 1]} {
        set worst($kind) [list [get_full_name $net] $slew]
    }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "worst slew at the loads of each driven net, $::env(CHECK_LEVEL), mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER)"
puts $report [format "%-12s %10s %10s" "up to (ns)" data clock]
foreach edge [concat $edges inf] {
    puts $report [format "%-12s %10d %10d" $edge $bin(data,$edge) $bin(clock,$edge)]
}
foreach kind {data clock} {
    puts $report [format "worst %s net %s: %.3f ns" $kind {*}$worst($kind)]
}
close $report
foreach kind {data clock} {
    verdict "slew distribution, $kind nets, $label" [expr {$count($kind) > 0}] \
        [format "%d nets, worst %.3f ns on %s" $count($kind) [lindex $worst($kind) 1] [lindex $worst($kind) 0]]
}
finish
