set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
file mkdir $out

# libraries, design and constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set db [ord::get_db]
set block [ord::get_db_block]
source [file join $kit standins.tcl]
set banned [dict keys $standins]

proc extract {rules name} {
    extract_parasitics -ext_model_file $rules
    set spef [file join $::out $name.spef]
    write_spef $spef
    read_spef $spef
}

proc banned_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[dict exists $::standins [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc write_figures {name} {
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures setup_slack_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]
        dict set figures setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -corner $corner]]
        dict set figures hold_slack_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]
        dict set figures hold_tns_${corner}_ns [format %.3f [sta::total_negative_slack -min -corner $corner]]
    }
    dict set figures max_slew_violations [sta::max_slew_violation_count]
    dict set figures max_capacitance_violations [sta::max_capacitance_violation_count]
    dict set figures max_fanout_violations [sta::max_fanout_violation_count]
    dict set figures banned_instances [banned_count]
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
    report_checks -path_delay max -corner slow -digits 3 -group_path_count 5 > $file
    report_checks -path_delay min -corner fast -digits 3 -group_path_count 5 >> $file
}

# the frozen layout on the kit's own wires, then on the updated ones
source [file join $::env(PLATFORM_DIR) setRC.tcl]
extract [file join $::env(PLATFORM_DIR) rcx_patterns.rules] frozen_kit
write_figures frozen_kit
source [file join $kit setRC.tcl]
set rules [file join $kit rcx_patterns.rules]
extract $rules frozen_update
write_figures frozen_update
report_paths frozen_update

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

set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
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

proc clear_touched_wires {before} {
    set touched 0
    dict for {name signature} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "nets to route again: $touched"
}

proc route {} {
    set report [file join $::out route_drc.rpt]
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers [regexp -all {violation type} $text]
    if {$markers == 0 && [string trim $text] ne ""} {
        error "cannot read the router's report $report"
    }
    puts "router violations: $markers"
    return $markers
}

proc pin_slack {inst pin} {
    set found [get_pins -quiet [string map {\[ \\\[ \] \\\]} [$inst getName]]/$pin]
    if {[llength $found] != 1} {
        return 1e9
    }
    set slack [get_property $found slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc place_like {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# routing session
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
foreach layer [[$db getTech] getLayers] {
    set variable $::env(ECO_ADJUST_PREFIX)_ADJUST_[string toupper [$layer getName]]
    if {[info exists ::env($variable)]} {
        set_global_routing_layer_adjustment [$layer getName] $::env($variable)
    }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]
set before [net_signatures]
global_route -start_incremental

# stand-ins at the place of each banned instance
set replaced [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $standins $master_name]} continue
    set rule [dict get $standins $master_name]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    dict incr replaced $master_name
    switch [lindex $rule 0] {
        swap {
            if {![$inst swapMaster [$db findMaster [lindex $rule 1]]]} {
                error "cannot swap $name to [lindex $rule 1]"
            }
        }
        chain {
            lassign $rule kind buffer stages input output buffer_input buffer_output
            set from [[$inst findITerm $input] getNet]
            set to [[$inst findITerm $output] getNet]
            odb::dbInst_destroy $inst
            set master [$db findMaster $buffer]
            for {set stage 0} {$stage < $stages} {incr stage} {
                set stage_name [expr {$stage == 0 ? $name : "${name}_standin_$stage"}]
                set cell [odb::dbInst_create $block $master $stage_name]
                place_like $cell $x $y $orient
                [$cell findITerm $buffer_input] connect $from
                if {$stage == $stages - 1} {
                    [$cell findITerm $buffer_output] connect $to
                } else {
                    set from [odb::dbNet_create $block "${name}_standin_$stage"]
                    [$cell findITerm $buffer_output] connect $from
                }
            }
        }
        pair {
            # the inputs with the most setup slack go through the inner cell
            lassign $rule kind outer inner inner_output joint mappings output outer_output
            set best_mapping {}
            set best_slack -1e9
            foreach mapping $mappings {
                set slack 1e9
                dict for {pin target} $mapping {
                    if {[lindex $target 0] eq "inner"} {
                        set slack [expr {min($slack, [pin_slack $inst $pin])}]
                    }
                }
                if {$slack > $best_slack} {
                    set best_slack $slack
                    set best_mapping $mapping
                }
            }
            set nets [dict create]
            dict for {pin target} $best_mapping {
                dict set nets $target [[$inst findITerm $pin] getNet]
            }
            set output_net [[$inst findITerm $output] getNet]
            odb::dbInst_destroy $inst
            set cells [dict create outer [odb::dbInst_create $block [$db findMaster $outer] $name] \
                inner [odb::dbInst_create $block [$db findMaster $inner] "${name}_standin_1"]]
            dict for {role cell} $cells {
                place_like $cell $x $y $orient
            }
            dict for {target net} $nets {
                if {$net ne "NULL"} {
                    [[dict get $cells [lindex $target 0]] findITerm [lindex $target 1]] connect $net
                }
            }
            set joint_net [odb::dbNet_create $block "${name}_standin_1"]
            [[dict get $cells inner] findITerm $inner_output] connect $joint_net
            [[dict get $cells outer] findITerm $joint] connect $joint_net
            [[dict get $cells outer] findITerm $outer_output] connect $output_net
        }
    }
}
dict for {master count} $replaced {
    puts "replaced $count $master"
}
if {[banned_count]} {
    error "[banned_count] banned instances left after replacement"
}
write_figures standins

# Repair and route in rounds, each repair on the extracted wires of the round
# before. A round closes when the slow corner keeps the setup margin.
set rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    write_figures repaired_$round
    legalize_changed
    clear_touched_wires $before
    global_route -end_incremental
    set markers [route]

    # Rerouted long nets can break the antenna rules again, and each round of
    # diodes costs another route.
    for {set pass 0} {$pass < 3} {incr pass} {
        set violations [check_antennas -report_file [file join $out antennas_$round.rpt]]
        puts "antenna violations: $violations"
        if {$violations == 0} break
        set before [net_signatures]
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -ratio_margin $::env(ECO_ANTENNA_MARGIN)
        legalize_changed
        clear_touched_wires $before
        global_route -end_incremental
        set markers [route]
    }

    extract $rules round_$round
    set figures [write_figures round_$round]
    set closed [expr {[dict get $figures setup_slack_slow_ns] >= $::env(ECO_SETUP_MARGIN)
        && [dict get $figures hold_slack_slow_ns] >= $::env(ECO_HOLD_MARGIN)
        && [dict get $figures hold_slack_fast_ns] >= $::env(ECO_HOLD_MARGIN)
        && [dict get $figures max_slew_violations] == 0 && [dict get $figures max_capacitance_violations] == 0}]
    if {$closed || $round == $rounds} break
    set before [net_signatures]
    global_route -start_incremental
}

# fill, supplies and results
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_def [file join $out $::env(DESIGN_NAME).def]
write_verilog [file join $out $::env(DESIGN_NAME).v]

extract $rules eco_update
write_figures eco_update
report_paths eco_update
set report [open [file join $out eco_update.txt] a]
puts $report "rounds $round"
puts $report "closed $closed"
puts $report "router_violations $markers"
puts $report "antenna_violations $violations"
close $report
