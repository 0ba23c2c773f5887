set out $::env(ECO_OUT)
file mkdir $out
source [file join [file dirname [info script]] .. session.tcl]
set banned {}

load_design $::env(FIX_PATHS_DB) $::env(FIX_PATHS_NAME)
require_linked

# the registers whose next state the fix changes, by the pattern of their names
set ends {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[regexp $::env(FIX_PATHS_REGISTERS) $name] && [string match */D $name]} {
        lappend ends $pin
    }
}
if {![llength $ends]} {
    error "no register data pin matches $::env(FIX_PATHS_REGISTERS)"
}

# worst setup and hold slack into each, with its start, in every scene
set handle [open [file join $out $::env(FIX_PATHS_NAME).txt] w]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ends] {
    foreach scene $::scenes {
        set line [list [get_full_name $pin] $scene]
        foreach side {max min} {
            set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1]
            if {![llength $paths]} {
                error "no $side path to [get_full_name $pin] in $scene"
            }
            set path [lindex $paths 0]
            lappend line [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
        }
        puts $handle [join $line " "]
    }
}
close $handle
puts "changed paths: [llength $ends] registers, [llength $::scenes] scenes, written to $::env(FIX_PATHS_NAME).txt"
