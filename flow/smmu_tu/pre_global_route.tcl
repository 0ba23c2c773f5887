# Cells are spread for routing first, because the global route crowded Metal1
# and Metal3 where the link nets run west from the south edge.
improve_placement

# diodes at the inputs
# The top's router sees only this block's abstract, so a top wire into an
# input meets the gates inside with no diode on its own layers. A diode goes
# beside each input pin, and legalization moves it into the rows.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master input_antenna_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # the scan-enable root is kept from repair, which the diode does not change
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    incr diodes
}
puts "antennas: $diodes diodes at inputs"

# shared tie cells
source [file join $::env(COMMON_FLOW) merge_ties.tcl]
lassign [merge_ties $block $::env(TU_TIE_REACH) 8] before after
puts "tie cells: $before on register pins merged to $after"
global_connect
detailed_placement
check_placement -verbose

# Signals stay on Metal1 to Metal4 under the Metal5 grid. Metal3 is the only
# open horizontal layer, so it keeps nearly all of its tracks, while Metal2
# gives up half of its own to the vertical Metal4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal1 $::env(TU_ADJUST_METAL1)
set_global_routing_layer_adjustment Metal2 $::env(TU_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(TU_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(TU_ADJUST_METAL4)

# The repair on global routes mends hold with buffers too, because the kit
# update bans the delay cells.
set_dont_use $::env(TU_DELAY_CELLS)
