set out $::env(METAL_OUT)
file mkdir $out
source [file join [file dirname [info script]] .. session.tcl]

# No library is read, so the router has no timing to buffer by. Every cell,
# place and fill cell of the start is recorded, and the result must hold
# exactly the same.
read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc base_layers {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# each net's wire as its whole encoding, to count the nets routed again
proc wire_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        set encoding {}
        if {$wire ne "NULL"} {
            set count [$wire length]
            for {set index 0} {$index < $count} {incr index} {
                lappend encoding [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set signatures [$net getName] [join $encoding ,]
    }
    return $signatures
}

set start_cells [base_layers]
set start_wires [wire_signatures]

# patch
proc patch_error {line message} {
    error "$::env(METAL_PATCH) line $line: $message"
}

proc find_pin {line path} {
    set slash [string last / $path]
    if {$slash < 1} {
        patch_error $line "'$path' is not INSTANCE/PIN"
    }
    set inst_name [string range $path 0 [expr {$slash - 1}]]
    set pin_name [string range $path [expr {$slash + 1}] end]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        patch_error $line "no instance $inst_name"
    }
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} {
        patch_error $line "$inst_name ([[$inst getMaster] getName]) has no signal pin $pin_name"
    }
    return $term
}

proc term_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

set spares {}
set new_nets {}
set connections {}
set handle [open $::env(METAL_PATCH)]
set number 0
while {[gets $handle text] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $text {}]]
    if {![llength $words]} continue
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0] {
        spare {
            foreach name $arguments {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    patch_error $number "no instance $name"
                }
                if {![string match spare_* $name] || [string match spare_*_in_lo* $name]} {
                    patch_error $number "$name is not a spare cell"
                }
                if {$inst in $spares} {
                    patch_error $number "$name is named twice"
                }
                lappend spares $inst
            }
        }
        net {
            foreach name $arguments {
                if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
                    patch_error $number "net $name exists already"
                }
                lappend new_nets $name
            }
        }
        connect {
            if {[llength $arguments] != 2} {
                patch_error $number "connect takes INSTANCE/PIN and NET"
            }
            lassign $arguments path net_name
            if {[$block findNet $net_name] eq "NULL" && $net_name ni $new_nets} {
                patch_error $number "no net $net_name; a new one needs a net line first"
            }
            lappend connections [list $number [find_pin $number $path] $net_name]
        }
        disconnect {
            if {[llength $arguments] != 1} {
                patch_error $number "disconnect takes INSTANCE/PIN"
            }
            lappend connections [list $number [find_pin $number [lindex $arguments 0]] ""]
        }
        default {
            patch_error $number "unknown command [lindex $words 0]"
        }
    }
}
close $handle
if {![llength $spares]} {
    error "$::env(METAL_PATCH) names no spare cell"
}

# A spare that is taken has every input on a tie net and no output in use.
set tie_nets {}
foreach inst $spares {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$term isOutputSignal]} {
            error "[term_name $term] drives [$net getName] already, so [$inst getName] is in use"
        }
        if {![string match spare_*_lo* [$net getName]]} {
            error "[term_name $term] is on [$net getName], which is no tie net of the spares"
        }
        if {$net ni $tie_nets} {
            lappend tie_nets $net
        }
    }
}
set pins_named {}
foreach connection $connections {
    lassign $connection number term
    if {$term in $pins_named} {
        patch_error $number "[term_name $term] is named twice"
    }
    lappend pins_named $term
    set inst [$term getInst]
    if {[string match spare_* [$inst getName]] && $inst ni $spares} {
        patch_error $number "[$inst getName] is a spare that no spare line names"
    }
}

# edits
routing_layers
global_route -start_incremental

# The spares and their tie nets are dont_touch, which odb enforces on every
# connection, so the mark is lifted for the edits and set again after them.
set touched $tie_nets
set dont_touch {}
foreach object [concat $spares $tie_nets] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend dont_touch $object
    }
}
foreach inst $spares {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            $term disconnect
        }
    }
}
foreach name $new_nets {
    lappend touched [odb::dbNet_create $block $name]
}
# pins of each net before the edits
proc net_pins {net} {
    set pins [lmap term [$net getITerms] { term_name $term }]
    foreach port [$net getBTerms] {
        lappend pins [$port getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach connection $connections {
    set old [[lindex $connection 1] getNet]
    if {$old ne "NULL"} {
        dict set pins_before [$old getName] [net_pins $old]
    }
    set named [$block findNet [lindex $connection 2]]
    if {$named ne "NULL" && ![dict exists $pins_before [$named getName]]} {
        dict set pins_before [$named getName] [net_pins $named]
    }
}

foreach connection $connections {
    lassign $connection number term net_name
    set inst [$term getInst]
    if {[$inst isDoNotTouch] && $inst ni $dont_touch} {
        patch_error $number "[$inst getName] is dont_touch and no spare"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            patch_error $number "[$old getName] is dont_touch"
        }
        if {$old ni $touched} {
            lappend touched $old
        }
        $term disconnect
    }
    if {$net_name ne ""} {
        set net [$block findNet $net_name]
        if {[$net isDoNotTouch] || [$net isSpecial]} {
            patch_error $number "$net_name is dont_touch or a supply"
        }
        $term connect $net
        if {$net ni $touched} {
            lappend touched $net
        }
    }
}
foreach object $dont_touch {
    $object setDoNotTouch 1
}

# Every input of a spare that is taken gets a net from the patch, and every
# touched net keeps one driver. Nets other than tie nets keep a load as well.
foreach inst $spares {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
            error "[term_name $term] is left open"
        }
    }
}
foreach net $touched {
    set drivers [llength [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]]
    set loads [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1} {
        error "net [$net getName] has $drivers drivers after the patch"
    }
    if {!$loads && $net ni $tie_nets} {
        error "net [$net getName] has no load after the patch"
    }
}
set touched_names [lsort [lmap net $touched { $net getName }]]
puts "spares taken: [lmap inst $spares { $inst getName }]"
puts "nets touched: $touched_names"
if {[info exists ::env(METAL_CHECK_ONLY)]} {
    puts "patch check passed"
    exit
}

# A net that only gains pins keeps its wire, and the router adds the
# branches. Every other touched net is routed anew, on the layers that
# METAL_NET_LAYERS gives, below those that the change leaves as they are. The
# router would also route again every net that misses the layers asked of it
# earlier in the flow, so those requests are dropped.
set kept {}
set cleared {}
foreach name $touched_names {
    set net [$block findNet $name]
    set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    set after [net_pins $net]
    if {[llength $before] && $net ni $tie_nets && [$net getWire] ne "NULL"
        && [llength [lmap pin $before { expr {$pin in $after ? [continue] : $pin} }]] == 0} {
        lappend kept $name
    } else {
        lappend cleared $name
    }
}
puts "nets that keep their wires: $kept"
clear_wires $cleared
source $::env(PNR_NET_LAYERS_TCL)
drop_net_layers [get_nets [lmap net [$block getNets] { expr {[$net isSpecial] ? [continue] : [$net getName]} }]]
if {$::env(METAL_NET_LAYERS) ne ""} {
    route_nets_on_layers $::env(METAL_NET_LAYERS) [get_nets $cleared]
}
global_route -end_incremental
set report [file join $out route_drc.rpt]
set route_options [list -output_drc $report -droute_end_iter 64 -verbose 1 {*}$::env(PNR_METAL_ROUTE_OPTIONS)]
detailed_route {*}$route_options
set markers [route_report_markers $report]
if {$markers} {
    puts "router violations: $markers, so the router goes on for up to $::env(METAL_ROUTE_TIME_LIMIT) s"
    detailed_route {*}$route_options $::env(PNR_ROUTE_TIME_OPTION) $::env(METAL_ROUTE_TIME_LIMIT)
    set markers [route_report_markers $report]
}
set antennas [check_antennas -report_file [file join $out antennas.rpt]]
set wiring [check_wiring]
set unrouted [unrouted_nets]

set changed {}
dict for {name cell} [base_layers] {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $cell} {
        lappend changed $name
    }
}
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend changed $name
    }
}
set rerouted {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
        lappend rerouted $name
    }
}
set neighbours [llength [lmap name $rerouted { expr {$name in $touched_names ? [continue] : $name} }]]

set handle [open [file join $out metal.txt] w]
puts $handle "spares_taken [llength $spares]"
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $handle "spare [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
puts $handle "nets_touched [llength $touched_names]"
puts $handle "nets_keeping_wires [llength $kept]"
puts $handle "nets_rerouted [llength $rerouted]"
puts $handle "neighbours_rerouted $neighbours"
puts $handle "router_violations $markers"
puts $handle "antenna_violations $antennas"
puts $handle "wiring_faults $wiring"
puts $handle "unrouted_nets [llength $unrouted]"
puts $handle "base_layer_changes [llength $changed]"
close $handle
puts "nets rerouted: [llength $rerouted], of which $neighbours not in the patch"

# A metal-only change cannot take diodes or new cells, so an antenna left over
# needs another route or another patch.
if {[llength $changed]} {
    error "cells changed in the base layers: [lrange $changed 0 9]"
}
if {$markers || $antennas || $wiring || [llength $unrouted]} {
    error "the route left $markers router and $antennas antenna violations, $wiring wiring faults and [llength $unrouted] unrouted nets"
}
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
