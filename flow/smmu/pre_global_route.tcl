# The partition's abstract hides the wires inside it, so a net across its edge
# can break the antenna rule in the merged GDS while the top's check passes.
# Each partition input already has a diode beside it inside the partition.
# The top adds one beside each gate on a partition output whose wire inside
# climbs above the pin's layer (flow/common/partition_diodes.tcl).
source [file join $::env(SMMU_COMMON) partition_diodes.tcl]
source [file join $::env(SMMU_FLOW) bus_layers.tcl]
set block [ord::get_db_block]
puts "antennas: [partition_output_diodes $block smmu_tu partition_antenna_ 0] diodes at gates that partitions drive"
global_connect
detailed_placement
check_placement -verbose

source [file join $::env(SMMU_FLOW) route_layers.tcl]

# The repair on global routes mends hold with buffers, because the kit update
# bans the delay cells.
set_dont_use $::env(SMMU_DELAY_CELLS)
