proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_east [expr {[[$block getDieArea] xMax] / double($micron)}]

# master-side AXI enters from the west and translated traffic leaves to the east
set_io_pin_constraint -region left:* -pin_names [port_names s_axi_*]
set_io_pin_constraint -region right:* -pin_names [port_names m_axi_*]

# The link leaves the channel under the partition at its east end, toward the
# macro field, so its pins keep to the east part of the south edge. Spread over
# the whole edge, they crowded the channel's mouth to three times its tracks.
set link_west [expr {$die_east - $::env(TU_LINK_SPAN) - 20.0}]
set_io_pin_constraint -region bottom:$link_west-[expr {$die_east - 20.0}] \
    -pin_names [concat [port_names miss_*] [port_names fill_*]]

# clock, reset and scan just west of the link
set test_west [expr {$link_west - 200.0}]
set_io_pin_constraint -region bottom:$test_west-[expr {$link_west - 10.0}] \
    -pin_names [concat [port_names {clk rst_n scan_en test_mode}] [port_names scan_in*] [port_names scan_out*]]
