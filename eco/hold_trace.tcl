set out $::env(ECO_OUT)
file mkdir $out
source [file join [file dirname [info script]] session.tcl]

load_design $::env(ECO_TRACE_DB) $::env(ECO_TRACE_NAME)
set paths_each 100000

# port, partition, macro or register, by the pin's instance
proc pin_kind {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return port
    }
    set master [[$::block findInst [string range $name 0 $slash-1]] getMaster]
    if {[$master getName] eq "smmu_tu"} {
        return partition
    }
    if {[$master isBlock]} {
        return macro
    }
    return register
}

# Hold buffers of the ECO carry the repair's names and are missing from the
# frozen DEF. Stand-ins of frozen hold buffers keep a suffix and are left out.
if {[info exists ::env(ECO_TRACE_FROZEN_DEF)]} {
    set frozen [dict create]
    set def [open $::env(ECO_TRACE_FROZEN_DEF)]
    while {[gets $def line] >= 0} {
        if {[regexp {^\s*-\s+(\S+)\s+sg13g2_} $line -> name]} {
            dict set frozen $name 1
        }
    }
    close $def
    set trace [open [file join $out hold_buffers.txt] w]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || [string match *_standin_* $name] || [dict exists $frozen $name]} continue
        incr count
        set output [get_pins $name/X]
        foreach scene $scenes {
            foreach end [find_timing_paths -through $output -path_delay min -scenes $scene \
                    -group_path_count $paths_each -endpoint_path_count 1] {
                puts $trace "$name [[$inst getMaster] getName] $scene [get_full_name [get_property $end endpoint]]"
            }
        }
    }
    close $trace
    if {!$count} {
        error "no hold buffer of the ECO in $::env(ECO_TRACE_DB)"
    }
    puts "hold buffers traced: $count"
}

# worst hold path to each padded end, in every scene
set endpoints [dict create]
set trace [open [file join $out hold_buffers.txt]]
while {[gets $trace line] >= 0} {
    dict set endpoints [lindex $line 3] 1
}
close $trace
if {![dict size $endpoints]} {
    error "no padded end in [file join $out hold_buffers.txt]"
}
set pins [get_pins -quiet [dict keys $endpoints]]
set pins [concat $pins [get_ports -quiet [dict keys $endpoints]]]
set table [open [file join $out $::env(ECO_TRACE_NAME)_ends.txt] w]
foreach scene $scenes {
    foreach end [find_timing_paths -to $pins -path_delay min -scenes $scene \
            -group_path_count $paths_each -endpoint_path_count 1] {
        set endpoint [get_property $end endpoint]
        set startpoint [get_property $end startpoint]
        puts $table [format "%s %s %s %.4f %.4f %s %s" $scene [get_full_name $endpoint] [pin_kind $endpoint] \
            [get_property $end slack] [get_property $end arrival] [get_full_name $startpoint] [pin_kind $startpoint]]
    }
}
close $table
puts "padded ends: [dict size $endpoints], timed: [llength $pins]"

# whole paths of a few ends, in the first scene
if {[info exists ::env(ECO_TRACE_PATHS)]} {
    set report [file join $out $::env(ECO_TRACE_NAME)_paths.txt]
    close [open $report w]
    foreach name $::env(ECO_TRACE_PATHS) {
        set pin [get_ports -quiet $name]
        if {![llength $pin]} {
            set pin [get_pins $name]
        }
        report_checks -to $pin -path_delay min -scenes [lindex $scenes 0] -digits 3 >> $report
    }
}
