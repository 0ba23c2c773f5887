# The translated buses cross the macro field from the partitions' east pins
# to the east ports, about 1.2 mm. On the default wire values their drivers
# reach about 550 um, while Metal4 and Metal5 have a third of the resistance,
# so the nets take those layers before the timed placement, and again after
# the steps that make new nets.
proc bus_nets {block} {
    set nets [dict create]
    foreach partition [$block getInsts] {
        if {[[$partition getMaster] getName] ne "smmu_tu"} continue
        foreach iterm [$partition getITerms] {
            if {![string match m_axi_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set frontier [list [$iterm getNet]]
            while {[llength $frontier]} {
                set net [lindex $frontier 0]
                set frontier [lrange $frontier 1 end]
                if {[dict exists $nets [$net getName]]} continue
                dict set nets [$net getName] 1
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $partition || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
                    foreach pin [$inst getITerms] {
                        set next [$pin getNet]
                        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
                            lappend frontier $next
                        }
                    }
                }
            }
        }
    }
    return [dict keys $nets]
}

set bus [bus_nets [ord::get_db_block]]
if {![llength $bus]} {
    error "bus layers: no net at the partitions' m_axi pins"
}
source $::env(PNR_NET_LAYERS_TCL)
route_nets_on_layers $::env(SMMU_BUS_LAYERS) [get_nets $bus]
puts "bus layers: [llength $bus] nets of the translated buses on $::env(SMMU_BUS_LAYERS)"
