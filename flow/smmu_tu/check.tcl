# Constraint queries are counted while the SDC is read, so that one that
# matches nothing fails the check instead of passing as a warning.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::check_inner_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::check_inner_QUERY {*}$args]]
        if {"-quiet" in $args || "-of_objects" in $args} {
            return $found
        }

        # each pattern on its own, since a list is found whole if one part matches
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [::check_inner_QUERY {*}$options $pattern]]} {
                lappend ::unmatched "QUERY $pattern"
            }
        }
        return $found
    }]
}
read_liberty $::env(LIB_FILES)
read_db $::env(TU_DB)
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ::check_inner_$query $query
}

set failures 0
foreach query $unmatched {
    puts "check: constraint matches nothing: $query"
    incr failures
}

# endpoints and ports that no constraint times
set report [file join [file dirname $::env(TU_DB)] check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
set file [open $report]
set text [string trim [read $file]]
close $file

# The spare flops have their clock tied until a fix uses one, so their clock
# pins are taken out of the unclocked registers. Any other pin still fails.
set kept {}
set section {}
foreach line [concat [split $text \n] [list ""]] {
    if {[regexp {^Warning:} $line] || $line eq ""} {
        if {[llength $section] > 1 || ([llength $section] == 1 && ![regexp {unclocked} [lindex $section 0]])} {
            lappend kept {*}$section
        }
        set section [expr {$line eq "" ? {} : [list $line]}]
    } elseif {![regexp {^\s+spare_c\d+_dff/CLK$} $line]} {
        lappend section $line
    }
}
set text [join $kept \n]
if {$text ne ""} {
    puts "check: timing is incomplete:\n$text"
    incr failures
}

# macros: placed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] \
            || [$box xMin] % $grid || [$box yMin] % $grid} {
        puts "check: macro [$inst getName] is not placed legally"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check: macros [$inst getName] and [$other getName] overlap"
            incr failures
        }
    }
    lappend macros $inst
}

# Every supply pin is on a supply net, and each supply net is one connected
# grid. Cells are not yet legal after global placement, so the grid is checked
# as it stands without them.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 10} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    puts "check: $open_supplies supply pins are unconnected"
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "check: grid of $net: $message"
        incr failures
    }
}

puts "check: [llength $macros] macros, $failures failures"
if {$failures} {
    exit 1
}
