set out $::env(ECO_OUT)
file mkdir $out
source [file join [file dirname [info script]] session.tcl]
source [file join $::env(ECO_KIT) standins.tcl]
set banned [dict keys $standins]

load_design $::env(ECO_REPORT_DB) $::env(ECO_REPORT_NAME)
require_linked
set figures [write_figures $::env(ECO_REPORT_NAME)]
report_paths $::env(ECO_REPORT_NAME)

# Under the limits every scene meets setup and hold, no limit of slew,
# capacitance or fanout is broken, and no banned cell is left.
if {[info exists ::env(ECO_REPORT_LIMITS)]} {
    set misses {}
    dict for {key value} $figures {
        if {([string match *_slack_* $key] && $value < 0)
            || ([string match *violations $key] || $key in {banned_instances unlinked_instances}) && $value != 0} {
            lappend misses "$key $value"
        }
    }
    if {[llength $misses]} {
        puts "ECO TIMING FAIL $::env(ECO_REPORT_NAME): [join $misses {, }]"
        exit 1
    }
    puts "ECO TIMING PASS $::env(ECO_REPORT_NAME): every scene meets setup and hold, no limit broken"
}
