# The partition's abstract hides the wires inside it, so a net across its edge
# can break the antenna rule in the merged GDS while the top's check passes. A
# diode goes beside each partition input, and beside each gate that a
# partition output drives.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode_master [$db findMaster sg13g2_antennanp]

proc add_diode {block master net x y} {
    set diode [odb::dbInst_create $block $master partition_antenna_$::diode_count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diode_count
}

set ::diode_count 0
set inputs 0
set loads 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "smmu_tu"} continue
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            # at the pin, and below the edge for a south pin; legalization
            # moves the diode clear of the partition
            set pin [$iterm getBBox]
            set y [$pin yMin]
            if {$y <= [$box yMin]} {
                set y [expr {[$box yMin] - 4 * $dbu}]
            }
            add_diode $block $diode_master $net [$pin xMin] $y
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] getName] eq "smmu_tu"} continue
                set location [$inst getLocation]
                add_diode $block $diode_master $net [lindex $location 0] [lindex $location 1]
                incr loads
            }
        }
    }
}
puts "antennas: $::diode_count diodes, $inputs at partition inputs, $loads at gates that partitions drive"
global_connect
detailed_placement
check_placement -verbose

source [file join $::env(SMMU_FLOW) route_layers.tcl]

# The repair on global routes mends hold with buffers, because the kit update
# bans the delay cells.
set_dont_use $::env(SMMU_DELAY_CELLS)
