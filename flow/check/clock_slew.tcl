source [file join [file dirname [info script]] session.tcl]

set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
if {[catch load_level figure]} {
    verdict "clock slew read, $label" 0 $figure
    finish
}

# Liberty limits: a pin's own max_transition, else its library's default
set default_limit {}
set pin_limit {}
foreach library $::env(CHECK_LIBS) {
    set file [open $library]
    set library_default ""
    set cell ""
    set port ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $line -> value]} {
            set library_default $value
        } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set port ""
            if {$library_default ne ""} {
                dict set default_limit $cell $library_default
            }
        } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> port]} {
        } elseif {$port ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $line -> value]} {
            dict set pin_limit $cell/$port $value
        }
    }
    close $file
}

proc liberty_limit {cell port} {
    if {[dict exists $::pin_limit $cell/$port]} {
        return [dict get $::pin_limit $cell/$port]
    }
    regsub {\[\d+\]$} $port {} bus
    if {[dict exists $::pin_limit $cell/$bus]} {
        return [dict get $::pin_limit $cell/$bus]
    }
    if {[dict exists $::default_limit $cell]} {
        return [dict get $::default_limit $cell]
    }
    return ""
}

# Limits in the constraints as the timer holds them. A limit on the whole
# design binds clock pins too, and one on a clock binds its clock paths.
set written [file rootname $::env(CHECK_REPORT)].sdc
write_sdc $written
set sdc_limit ""
set sdc_lines {}
set file [open $written]
while {[gets $file line] >= 0} {
    if {![string match "set_max_transition *" $line]} {
        continue
    }
    lappend sdc_lines $line
    if {![regexp {^set_max_transition\s+((?:-\S+\s+)*)([0-9.eE+-]+)\s+(.+)$} $line -> options value objects]} {
        verdict "clock slew read, $label" 0 "unread limit in the constraints: $line"
        finish
    }
    if {[string match "*-data_path*" $options]} {
        continue
    }
    if {[string match "*-clock_path*" $options] || [string match {*current_design*} $objects]} {
        set sdc_limit [expr {$sdc_limit eq "" ? $value : min($sdc_limit, $value)}]
    }
}
close $file

# Every pin that a clock reaches: the tree's buffers and gates and the
# clock pins of registers and macros.
set tree 0
set worst_ratio 0.0
set worst_clock_pin {"" 0.0 ""}
set over {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![llength [get_property $pin clocks]]} {
        continue
    }
    incr tree
    set name [get_full_name $pin]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set cell [get_property [get_property $pin instance] ref_name]
    set limit [liberty_limit $cell [get_property [get_property $pin liberty_port] name]]
    if {$limit eq ""} {
        verdict "clock slew read, $label" 0 "no Liberty slew limit for $cell pin of $name"
        finish
    }
    if {$sdc_limit ne ""} {
        set limit [expr {min($limit, $sdc_limit)}]
    }
    if {$slew > $limit} {
        lappend over [format "%s %.3f ns over %.3f ns" $name $slew $limit]
    }
    if {$slew / $limit > $worst_ratio} {
        set worst_ratio [expr {$slew / $limit}]
        set worst_tree [list $name $slew $limit]
    }
    if {[get_property $pin is_clock] && $slew > [lindex $worst_clock_pin 1]} {
        set worst_clock_pin [list $name $slew $limit]
    }
}
if {!$tree} {
    verdict "clock slew read, $label" 0 "no pin carries a clock"
    finish
}
verdict "clock slew read, $label" 1 "$tree pins on clock paths"

set report [open $::env(CHECK_REPORT) w]
puts $report "clock slew of $::env(CHECK_LEVEL), mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER)"
if {$sdc_limit eq ""} {
    puts $report "The constraints set no slew limit on clock paths, so every pin is held to its Liberty limit."
} else {
    puts $report "Limit from the constraints: $sdc_limit ns ([join $sdc_lines {; }])"
}
puts $report [format "worst clock pin %s: %.3f ns (limit %.3f ns)" {*}$worst_clock_pin]
puts $report [format "worst pin on the tree against its limit %s: %.3f ns (limit %.3f ns)" {*}$worst_tree]
foreach line $over {
    puts $report "over: $line"
}
close $report

lassign $worst_tree name slew limit
set source [expr {$sdc_limit eq "" ? "Liberty, the constraints set none on clock paths" : "constraints $sdc_limit ns and Liberty"}]
verdict "clock-pin slew, $label" [expr {![llength $over]}] \
    [format "worst %.3f ns at %s (limit %.3f ns, %s), worst register or macro clock pin %.3f ns, %d pins over" \
        $slew $name $limit $source [lindex $worst_clock_pin 1] [llength $over]]
finish
