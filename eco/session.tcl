# timing sessions of the ECO, with one scene for each mode and corner on the
# libraries, constraints and wire models that the environment names
set block ""
set scenes {}
source [file join [file dirname [info script]] .. flow common cut_resistance.tcl]

proc read_libraries {} {
    foreach corner $::env(ECO_CORNERS) {
        foreach library $::env(ECO_LIBS_$corner) {
            read_liberty $library
        }
    }
}

# Instances whose cell no library holds, by cell. Cells without signal pins
# (fill) are left out, since the timer has no use for them.
proc unlinked_cells {} {
    set missing [dict create]
    set known [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $known $name]} {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            dict set known $name [expr {!$signals || [llength [get_lib_cells -quiet */$name]] > 0}]
        }
        if {![dict get $known $name]} {
            dict incr missing $name
        }
    }
    return $missing
}

proc require_linked {} {
    set missing [unlinked_cells]
    if {[dict size $missing]} {
        error "instances of cells that the libraries lack: $missing"
    }
}

proc extract {name} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    set spef [file join $::out $name.spef]
    write_spef $spef
    read_spef $spef
}

# The constraints place the port budgets at the mean clock arrival, which
# needs the extracted wires, so they are read after the first extraction.
proc load_design {database name} {
    read_libraries
    read_db $database
    set ::block [ord::get_db_block]
    set ::clock_tree_built 1

    # The platform's RC script sets every via to 2 ohms, so the kit's cut
    # resistances, which sign-off extracts with, are taken after it.
    source $::env(ECO_RC_SCRIPT)
    kit_cut_resistances $::env(ECO_CUT_LEF)
    define_process_corner -ext_model_index 0 X

    foreach mode $::env(ECO_MODES) {
        set_mode $mode
    }
    foreach mode $::env(ECO_MODES) {
        foreach corner $::env(ECO_CORNERS) {
            define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_LIBS_$corner)
            lappend ::scenes ${mode}_$corner
        }
    }
    extract $name
    foreach mode $::env(ECO_MODES) {
        set_mode $mode
        read_sdc -mode $mode $::env(ECO_SDC_$mode)
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::env(ECO_MODES) 0]
    read_spef [file join $::out $name.spef]
}

proc banned_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::banned} {
            incr count
        }
    }
    return $count
}

# figures of every scene, into NAME.txt and the log
proc write_figures {name} {
    set figures [dict create]
    foreach scene $::scenes {
        dict set figures setup_slack_${scene}_ns [format %.3f [sta::worst_slack -max -scene $scene]]
        dict set figures setup_tns_${scene}_ns [format %.3f [sta::total_negative_slack -max -scene $scene]]
        dict set figures hold_slack_${scene}_ns [format %.3f [sta::worst_slack -min -scene $scene]]
        dict set figures hold_tns_${scene}_ns [format %.3f [sta::total_negative_slack -min -scene $scene]]
    }
    dict set figures max_slew_violations [sta::max_slew_violation_count]
    dict set figures max_capacitance_violations [sta::max_capacitance_violation_count]
    dict set figures max_fanout_violations [sta::max_fanout_violation_count]
    dict set figures banned_instances [banned_count]
    dict set figures unlinked_instances [tcl::mathop::+ 0 {*}[dict values [unlinked_cells]]]
    set area 0.0
    set hold_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"
            || [string match *decap* [$master getName]]} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight]}]
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    set dbu [$::block getDbUnitsPerMicron]
    dict set figures core_cell_area_um2 [format %.0f [expr {$area / $dbu / $dbu}]]
    dict set figures hold_cell_area_um2 [format %.0f [expr {$hold_area / $dbu / $dbu}]]

    set report [open [file join $::out $name.txt] w]
    puts "figures $name:"
    dict for {key value} $figures {
        puts $report "$key $value"
        puts "  $key $value"
    }
    close $report
    return $figures
}

proc report_paths {name} {
    set file [file join $::out ${name}_paths.txt]
    set handle [open $file w]
    close $handle
    foreach scene $::scenes {
        report_checks -path_delay max -scenes $scene -digits 3 -group_path_count 3 >> $file
        report_checks -path_delay min -scenes $scene -digits 3 -group_path_count 3 >> $file
    }
}

# Each net is known by its pins, their cells and places, so that the nets
# that a round of edits touches can be found after legalization.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc record_start_instances {} {
    set ::start_insts [dict create]
    foreach inst [$::block getInsts] {
        dict set ::start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
}

# Only new and resized cells are legalized. Every other cell is locked in
# place and gets its own status back afterwards.
proc legalize_changed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_insts $name]} continue
        lassign [dict get $::start_insts $name] master status
        if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc clear_wires {names} {
    foreach name $names {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The detailed router can leave a net whose wires close a ring (a loop in
# check_wiring), which the project's wiring check refuses. Such nets lose
# their wires and are routed again with the edits.
proc clear_wire_loops {} {
    with_output_to_variable report { check_wiring -verbose }
    set names {}
    foreach line [split $report "\n"] {
        if {[regexp {^Loop\s+(\S+)\s} $line -> name]} {
            lappend names $name
        }
    }
    set names [lsort -unique $names]
    clear_wires $names
    puts "nets with a wire loop, routed again: [llength $names] $names"
    return [llength $names]
}

proc clear_touched_wires {} {
    set touched {}
    dict for {net signature} [net_signatures] {
        if {[dict exists $::before $net] && [dict get $::before $net] eq $signature} continue
        lappend touched $net
    }
    clear_wires $touched
    puts "nets to route again: [llength $touched]"
}

# signal nets with two pins or more and no wire at all
proc unrouted_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc routing_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
    foreach layer [[ord::get_db_tech] getLayers] {
        set variable $::env(ECO_ADJUST_PREFIX)_ADJUST_[string toupper [$layer getName]]
        if {[info exists ::env($variable)]} {
            set_global_routing_layer_adjustment [$layer getName] $::env($variable)
        }
    }
}

proc start_edits {} {
    set ::before [net_signatures]
    global_route -start_incremental
}

proc route_report_markers {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers [regexp -all {violation type} $text]
    if {$markers == 0 && [string trim $text] ne ""} {
        error "cannot read the router's report $report"
    }
    return $markers
}

proc detailed_route_changes {} {
    set report [file join $::out route_drc.rpt]
    # The router can stop on a pin that it finds no way into, on a net that
    # no edit touched (DRT-1231). The wires of the nets that it names go too,
    # and it runs once more.
    if {[catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set names [regexp -all -inline {[Nn]et\s+(\S+)} $message]
        set names [lmap {match name} $names { string trim $name ".,:'\"" }]
        if {![llength $names]} {
            error "DRT-1231 without a net name: $message"
        }
        puts "router stopped on [llength $names] nets, whose wires go too: $names"
        clear_wires $names
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    }
    set markers [route_report_markers $report]
    set unrouted [unrouted_nets]
    if {[llength $unrouted]} {
        error "[llength $unrouted] nets left without wires, such as [lrange $unrouted 0 9]"
    }
    puts "router violations: $markers"
    return $markers
}

# The router stops by itself once its violations fall too slowly, which a
# crowded area can cause after an edit. It goes on with new starts while they
# gain for up to ECO_ROUTE_TIME_LIMIT seconds, first on the incremental route,
# then on a whole one, in which every signal net is routed again and the
# clock nets keep their wires.
proc route_longer {} {
    set report [file join $::out route_drc.rpt]
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 $::env(PNR_ROUTE_TIME_OPTION) $::env(ECO_ROUTE_TIME_LIMIT)
    return [route_report_markers $report]
}

proc route_again_in_full {} {
    set cleared 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "wires cleared for a whole route: $cleared"
    global_route -congestion_iterations 30 -verbose
    set markers [detailed_route_changes]
    if {$markers} {
        set markers [route_longer]
    }
    return $markers
}

proc route_changes {} {
    set markers [detailed_route_changes]
    if {$markers} {
        puts "router violations: $markers, so the router goes on for up to $::env(ECO_ROUTE_TIME_LIMIT) s"
        set markers [route_longer]
    }
    if {$markers} {
        puts "router violations: $markers after the incremental route, so every signal net is routed again"
        set markers [route_again_in_full]
    }
    return $markers
}

# the incremental route can close a loop too
proc route_without_loops {} {
    set markers [route_changes]
    for {set pass 0} {$pass < 3 && [clear_wire_loops]} {incr pass} {
        set markers [route_changes]
    }
    return $markers
}

# The edits since start_edits are legalized and routed. Rerouted long nets
# can break the antenna rules again, and each round of diodes costs another
# route. Returns the router's and the antenna violations.
proc finish_edits {name} {
    legalize_changed
    clear_touched_wires
    global_route -end_incremental
    set markers [route_without_loops]

    for {set pass 0} {$pass < 3} {incr pass} {
        set violations [check_antennas -report_file [file join $::out antennas_$name.rpt]]
        puts "antenna violations: $violations"
        if {$violations == 0} break
        start_edits
        repair_antennas sg13g2_antennanp -ratio_margin $::env(ECO_ANTENNA_MARGIN)
        legalize_changed
        clear_touched_wires
        global_route -end_incremental
        set markers [route_without_loops]
    }
    return [list $markers $violations]
}
