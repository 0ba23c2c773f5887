set out $::env(METAL_OUT)
file mkdir $out
source [file join [file dirname [info script]] .. session.tcl]
set banned {}

load_design $::env(METAL_START_DB) trial_start
set dbu [$block getDbUnitsPerMicron]

# The trial puts the inverter pair of the first cluster whose pair is free
# and stands near an input pin with setup slack to spare in front of that
# pin. The pin belongs to a gate without a clock pin, so that the change lies
# in logic that the equivalence check compares. Port nets, ties, spares and
# dont_touch nets are left alone.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+)_inv0$} [$inst getName] -> cluster]} {
        lappend clusters $cluster
    }
}
proc free_spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# the nearest input within the reach of the pair's middle that has the slack
proc trial_input {cluster} {
    set block $::block
    set first [$block findInst ${cluster}_inv0]
    set second [$block findInst ${cluster}_inv1]
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set reach [expr {$::env(METAL_TRIAL_REACH_UM) * [$block getDbUnitsPerMicron]}]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        if {[llength [lmap term [$master getMTerms] { expr {[$term getSigType] eq "CLOCK" ? $term : [continue]} }]]} continue
        lassign [$inst getLocation] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance > $reach} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
            if {[llength $drivers] != 1} continue
            set driver [[lindex $drivers 0] getInst]
            if {[[$driver getMaster] getType] ne "CORE" || [string match *tie* [[$driver getMaster] getName]]} continue
            lappend candidates [list $distance [$inst getName] [[$term getMTerm] getName] [$net getName]]
        }
    }
    foreach candidate [lsort -index 0 -integer [lsort -index 1 $candidates]] {
        lassign $candidate distance inst_name pin_name net_name
        set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $inst_name]/$pin_name]
        if {[llength $pin] != 1 || [get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack < $::env(METAL_TRIAL_SLACK_NS)} continue
        return [concat $candidate $slack]
    }
    return ""
}

set cluster ""
set chosen ""
foreach name [lsort $clusters] {
    if {![free_spare ${name}_inv0] || ![free_spare ${name}_inv1]} continue
    set chosen [trial_input $name]
    if {$chosen ne ""} {
        set cluster $name
        break
    }
}
if {$chosen eq ""} {
    error "no cluster of spares with a free inverter pair within $::env(METAL_TRIAL_REACH_UM) um of an input with $::env(METAL_TRIAL_SLACK_NS) ns of setup slack"
}
lassign $chosen distance inst_name pin_name net_name slack
puts "trial: ${cluster} inverter pair in front of $inst_name/$pin_name on $net_name, setup slack [format %.3f $slack] ns, [format %.1f [expr {$distance / double($dbu)}]] um away"

set patch [open $::env(METAL_TRIAL_PATCH) w]
puts $patch "# inverter pair in front of $inst_name/$pin_name, with [format %.3f $slack] ns of setup slack"
puts $patch "spare ${cluster}_inv0 ${cluster}_inv1"
puts $patch "net ${cluster}_pair ${cluster}_pair_out"
puts $patch "connect ${cluster}_inv0/A $net_name"
puts $patch "connect ${cluster}_inv0/Y ${cluster}_pair"
puts $patch "connect ${cluster}_inv1/A ${cluster}_pair"
puts $patch "connect ${cluster}_inv1/Y ${cluster}_pair_out"
puts $patch "connect $inst_name/$pin_name ${cluster}_pair_out"
close $patch
