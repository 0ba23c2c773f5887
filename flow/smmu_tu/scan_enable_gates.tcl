# The tree builder moves the clock gates to their registers, far from their
# groups of the scan-enable tree. Their test enables leave those groups for a
# small tree of their own from the port, and the flops keep theirs.
source [file join $::env(TU_FLOW) trees.tcl]
set block [ord::get_db_block]
set enable [$block findNet scan_en]
set sinks {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SCE]
        [$iterm getNet] setDoNotTouch 0
        lappend sinks [sink $iterm 0.0]
    }
}
$enable setDoNotTouch 0
set inserted [build_tree $enable $sinks {} scan_en_tree_ $::env(TU_SCAN_GATE_BUFFERS) 8 0]

# buffers left without loads go
set emptied 1
while {$emptied} {
    set emptied 0
    foreach inst [$block getInsts] {
        if {[string match scan_en_tree_* [$inst getName]]} {
            set out [[$inst findITerm X] getNet]
            if {[llength [$out getITerms]] == 1} {
                $out setDoNotTouch 0
                [[$inst findITerm A] getNet] setDoNotTouch 0
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
                incr emptied
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}
$enable setDoNotTouch 1
global_connect
puts "scan enable: [llength $sinks] clock gates through $inserted buffers of their own"
