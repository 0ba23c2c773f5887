# The partition's abstract hides the wires inside it, so a net across its edge
# can break the antenna rule in the merged GDS while the top's check passes.
# Each partition input already has a diode beside it inside the partition, so
# the top adds one only beside each gate that a partition output drives.
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]

set diodes 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "smmu_tu"} continue
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [[$inst getMaster] getName] eq "smmu_tu"} continue
            set diode [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "antennas: $diodes diodes at gates that partitions drive"
global_connect
detailed_placement
check_placement -verbose

source [file join $::env(SMMU_FLOW) route_layers.tcl]

# The repair on global routes mends hold with buffers, because the kit update
# bans the delay cells.
set_dont_use $::env(SMMU_DELAY_CELLS)
