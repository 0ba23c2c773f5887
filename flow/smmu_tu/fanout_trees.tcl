# Nets with more loads than the fanout limit get a buffer tree by location
# before repair. Left to repair, these trees grow path by path and take about
# 40% more buffers than the limit asks for.
source [file join $::env(TU_FLOW) trees.tcl]
set block [ord::get_db_block]
set fanout 8

proc clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK GATE}} {
            return 1
        }
        if {[$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# scan-enable tree
source [file join $::env(TU_FLOW) scan_enable_tree.tcl]

# lookup and other logic
set roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 || [clock_net $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [removable_buffer $driver] || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
    set buffers {}
    set loads [traced_loads $net buffers]
    if {[llength $loads] > $fanout} {
        lappend roots [list $net $loads $buffers]
    }
}

# Buffer names begin as those of repair's fanout buffers, so that the cell
# classes count them with the repair on their signal.
estimate_parasitics -placement
set removed 0
set inserted 0
set index 0
foreach root $roots {
    lassign $root net loads buffers
    set sinks [lmap iterm $loads { sink $iterm [get_property [sta::db_to_sta_pin $iterm] slack_max] }]
    incr inserted [build_tree $net $sinks $buffers fanout${index}_ $::env(TU_TREE_BUFFERS) $fanout 1]
    incr removed [llength $buffers]
    incr index
}
puts "fanout trees: [llength $roots] nets, $removed buffers of synthesis taken out, $inserted put in"

# The trees are kept from electrical repair, which would buffer them again,
# and from setup repair on the placement.
foreach inst [$block getInsts] {
    if {[regexp {^fanout[0-9]+_[0-9]+_[0-9]+$} [$inst getName]]} {
        [[$inst findITerm A] getNet] setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}

# the new buffers join the supply nets
global_connect
