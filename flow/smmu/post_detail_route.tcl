# further calls of the router
# The router can end its antenna rounds with a few shorts left in the walk
# caches' band, which further calls from the same wires did not clear. The
# nets that the report names lose their wires and are routed again, up to
# SMMU_ROUTE_CALLS times.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
proc route_report {report} {
    if {![file exists $report]} {
        error "post detail route: no router report $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set count [regexp -all {violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "post detail route: cannot read the router's report $report"
    }
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    return [list $count $nets]
}
set block [ord::get_db_block]
for {set call 1} {$call <= $::env(SMMU_ROUTE_CALLS)} {incr call} {
    lassign [route_report $report] count nets
    if {!$count} break
    puts "post detail route: $count violations left on [llength $nets] nets, call $call routes them again"
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet [string map {\\ ""} $name]]
        if {$net eq "NULL"} {
            error "post detail route: no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
puts "post detail route: [lindex [route_report $report] 0] violations left"
