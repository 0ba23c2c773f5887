source [file join [file dirname [info script]] session.tcl]

set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
if {[catch load_level figure]} {
    verdict "macro hold read, $label" 0 $figure
    finish
}

set inputs {}
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
}
if {![llength $inputs]} {
    verdict "macro input hold, $label" 0 "no macro input pins"
    finish
}

# hold slack at each timed pin, by the pin's bus
set worst {}
set timed {}
foreach path_end [find_timing_paths -to $inputs -path_delay min -group_path_count [llength $inputs] -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set bus [regsub {\[\d+\]$} [get_property [get_property $pin liberty_port] name] {}]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $bus] || $slack < [lindex [dict get $worst $bus] 0]} {
        dict set worst $bus [list $slack [get_full_name $pin]]
    }
    dict set timed [get_full_name $pin] 1
}

# The tied inputs (bit masks, BIST and the rest) carry no path, and every
# other input must.
set untimed {}
foreach pin $inputs {
    if {![dict exists $timed [get_full_name $pin]] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend untimed [get_full_name $pin]
    }
}
if {![dict size $timed] || [llength $untimed]} {
    verdict "macro input hold, $label" 0 \
        "[dict size $timed] input pins timed, [llength $untimed] neither timed nor tied[expr {[llength $untimed] ? ", first [lindex $untimed 0]" : ""}]"
    finish
}
set timed [dict size $timed]

# Hold cells on a macro input net are the repair's hold* buffers and any
# delay cells between the pin and the first other driver.
set hold_cells {}
set padded {}
set padded_names {}
foreach pin $inputs {
    set found 0
    set net [get_nets -of_objects $pin]
    for {set step 0} {$step < 64} {incr step} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_property $driver instance]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![string match hold* [file tail $name]] && ![string match *dlygate* $master]} {
            break
        }
        dict set hold_cells $name $master
        incr found
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    if {$found} {
        lappend padded_names "[get_full_name $pin] $found"
        dict incr padded [regsub {\[\d+\]$} [get_property [get_property $pin liberty_port] name] {}]
    }
}
set padded_pins [tcl::mathop::+ 0 {*}[dict values $padded]]

set report [open $::env(CHECK_REPORT) w]
puts $report "hold at the macro inputs of $::env(CHECK_LEVEL), mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER)"
puts $report "$timed of [llength $inputs] input pins timed, the rest tied"
set overall ""
dict for {bus item} $worst {
    lassign $item slack name
    puts $report [format "%-12s worst %+.3f ns at %s" $bus $slack $name]
    if {$overall eq "" || $slack < [lindex $overall 0]} {
        set overall $item
    }
}
puts $report "[dict size $hold_cells] hold cells on the nets of $padded_pins macro input pins ($padded)"
foreach line $padded_names {
    puts $report "  $line"
}
close $report

lassign $overall slack name
set by_bus [lmap {bus item} $worst { format "%s %+.3f" $bus [lindex $item 0] }]
verdict "macro input hold, $label" [expr {$slack >= 0.0}] \
    [format "worst %+.3f ns at %s over %d timed pins (%s ns)" $slack $name $timed [join $by_bus {, }]]
puts "figure: hold cells on macro input nets, $label: [dict size $hold_cells] on $padded_pins of $timed timed pins ([join [lmap {bus count} $padded { list $bus $count }] {, }])"
finish
