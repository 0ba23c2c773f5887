# The lookup trees are free again for the repairs after placement, which see
# the clock tree's arrivals. The scan-enable tree stays held.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
    if {[regexp {^fanout[0-9]+_[0-9]+_[0-9]+$} [$inst getName]]} {
        [[$inst findITerm A] getNet] setDoNotTouch 0
        [[$inst findITerm X] getNet] setDoNotTouch 0
        incr released
    }
}
puts "fanout trees: $released buffers free for later repair"
