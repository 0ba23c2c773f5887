set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
file mkdir $out
source [file join [file dirname [info script]] session.tcl]
source [file join $kit standins.tcl]
set banned [dict keys $standins]

# The kit's own libraries, so that the banned cells are timed and each
# four-input gate can be split by the slack at its inputs.
load_design $::env(ECO_START_DB) frozen
require_linked
set db [ord::get_db]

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

# stand-ins at the place of each banned instance
remove_fillers
record_start_instances
routing_layers
start_edits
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
                    set from [odb::dbNet_create $block "${name}_standin_net_$stage"]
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
            # nets take names of their own, since a netlist reader refuses a net and a cell of one name
            set joint_net [odb::dbNet_create $block "${name}_standin_net"]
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

# Only the stand-ins move, and only their nets are routed again.
lassign [finish_edits standins] markers violations
if {$markers || $violations} {
    error "the stand-ins left $markers router and $violations antenna violations"
}
write_db $::env(ECO_RESULT_DB)
