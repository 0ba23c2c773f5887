# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1, straps on TopMetal1 and TopMetal2, ring in the margin
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
# A pitch of 20 um puts two VDD straps over the short VDD! pins at the pin edge.
# The straps are 1 um wide, because the translated buses cross the macros on
# Metal5, and with 2 um straps the walk caches' edges ran short of tracks.
# The eleven macros draw about 14 mA together on the workload run, and every
# macro has six VDD straps or more, of 2 mA each on Metal5.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "RM_IHPSG13_*" $name] && [lsearch $sram_masters $name] < 0} {
        lappend sram_masters $name
    }
}
# The grid keeps one micron from each macro, as the rows do. Without it pdngen
# takes the macro's own halo, which keeps vias out of the rails at a pin edge.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 1.0 -spacing 1.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions: TopMetal1 straps land on their Metal5 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells smmu_tu -halo 1.0
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}
