# The stitch groups the flops where the first placement put them, and the
# second moves them, so the scan-enable tree is grouped again before repair.
# Both modes hold scan_en constant, so every sink counts alike, and the lower
# levels, whose loads lie close, take smaller buffers. Repair is kept off the
# tree, which it would otherwise rebuild for timing that the net never has.
source [file join $::env(TU_FLOW) trees.tcl]
set block [ord::get_db_block]
set enable [$block findNet scan_en]
$enable setDoNotTouch 0
set buffers {}
set loads [traced_loads $enable buffers]
foreach buffer $buffers {
    [[$buffer findITerm X] getNet] setDoNotTouch 0
}
set sinks [lmap iterm $loads { sink $iterm 0.0 }]
set inserted [build_tree $enable $sinks $buffers scan_en_tree_ $::env(TU_SCAN_TREE_BUFFERS) 8 0]
foreach inst [$block getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}
$enable setDoNotTouch 1
global_connect
puts "scan enable: [llength $sinks] pins through $inserted buffers, [llength $buffers] taken out"
