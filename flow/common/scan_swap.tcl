source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the netlist has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $scan_equivalent $name]} {
        if {[regexp {^sg13g2_(df|dl[hl])} $name]} {
            error "scan swap: [$inst getName] is a $name, which has no scan twin"
        }
        continue
    }

    # a new instance of the same name takes over every connection of the old one
    set scan_master [$db findMaster [dict get $scan_equivalent $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    # scan data stays open until the chains are stitched after placement
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
