set session_start [clock milliseconds]
set verdicts {}

# partitions read as netlists
set partition_paths {}
if {[info exists ::env(CHECK_PARTITION_PATHS)]} {
    set partition_paths $::env(CHECK_PARTITION_PATHS)
}

proc verdict {name passed figure} {
    lappend ::verdicts [list $name $passed $figure]
}

proc finish {} {
    set failed 0
    foreach item $::verdicts {
        lassign $item name passed figure
        puts [format "%s  %-44s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
        if {!$passed} {
            incr failed
        }
    }
    puts [format "%s %s %s: %d passed, %d failed in %.1f s" $::env(CHECK_LEVEL) $::env(CHECK_MODE) $::env(CHECK_CORNER) \
        [expr {[llength $::verdicts] - $failed}] $failed [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
    exit [expr {$failed || ![llength $::verdicts] ? 1 : 0}]
}

# parasitics of both levels
proc read_parasitics {} {
    set files [list $::env(CHECK_SPEF)]
    if {[llength $::partition_paths]} {
        lappend files $::env(CHECK_PARTITION_SPEF)
    }
    foreach spef $files {
        if {![file readable $spef]} {
            error "no parasitics at $spef"
        }
    }
    if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
        error "read_spef $::env(CHECK_SPEF): $message"
    }
    foreach path $::partition_paths {
        if {[catch {read_spef -path $path $::env(CHECK_PARTITION_SPEF)} message]} {
            error "read_spef -path $path $::env(CHECK_PARTITION_SPEF): $message"
        }
    }
}

# the partition instance that a pin lies in, or the level itself
proc level_of {name} {
    set head [lindex [split $name /] 0]
    if {$head in $::partition_paths} {
        return $head
    }
    return $::env(CHECK_LEVEL)
}

proc load_level {} {
    foreach library $::env(CHECK_LIBS) {
        read_liberty $library
    }
    foreach netlist $::env(CHECK_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(CHECK_LEVEL)

    # The constraints place the port budgets at the mean register arrival,
    # which needs the extracted wires, and their output loads are timed right
    # only once the parasitics are read again.
    read_parasitics
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_parasitics

    # Drivers without a load, such as unread macro outputs, have no wire.
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    set unloaded 0
    set kind ""
    set counts 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            incr counts
        } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            set net [get_nets -of_objects [get_pins $name]]
            if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                lappend unannotated "$name ($kind)"
            } else {
                incr unloaded
            }
        } elseif {[string trim $line] ne ""} {
            error "unexpected line in the annotation report: $line"
        }
    }
    if {$counts != 2} {
        error "the annotation report gives no driver counts"
    }
    if {[llength $unannotated]} {
        error "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
    }
    return "[expr {1 + [llength $::partition_paths]}] parasitics files on [llength $::env(CHECK_NETLISTS)] netlists, every loaded net annotated ($unloaded drivers without load)"
}
