proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

# master-side AXI enters from the west and translated traffic leaves to the east
set_io_pin_constraint -region left:* -pin_names [port_names s_axi_*]
set_io_pin_constraint -region right:* -pin_names [port_names m_axi_*]

# the link to the top, clock, reset and scan face south
set_io_pin_constraint -region bottom:* -pin_names [concat [port_names miss_*] [port_names fill_*] \
    [port_names {clk rst_n scan_en test_mode}] [port_names scan_in*] [port_names scan_out*]]
