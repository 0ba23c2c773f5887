# Every cell of each library, as the timer reads it. A library that does not
# parse stops the session.
define_corners {*}$::env(ECO_CORNERS)
foreach corner $::env(ECO_CORNERS) {
    read_liberty -corner $corner $::env(ECO_LIB_$corner)
}

set out [open $::env(ECO_CELLS) w]
foreach library [get_libs *] {
    set count 0
    foreach cell [get_lib_cells [get_name $library]/*] {
        puts $out "[get_name $library] [get_name $cell]"
        incr count
    }
    puts "[get_name $library]: $count cells"
}
close $out
