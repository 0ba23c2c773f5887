# Repair takes out port buffers on tight port paths, while every switching port
# must meet a buffer or an inverter first, so missing ones go back here and are
# kept from later repair. Clocks, the test controls and tied outputs are left
# as they are.
set block [ord::get_db_block]
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk scan_en test_mode}} continue
    set logic 0
    set tied 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            set tied 1
        }
        if {([$bterm getIoType] eq "INPUT") != [$iterm isOutputSignal]
                && ![regexp {^sg13g2_(buf|inv)_} $master] && $master ne "sg13g2_antennanp"} {
            incr logic
        }
    }
    if {!$logic || $tied} continue

    set name [string map {[ _ ] ""} [$bterm getName]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name port_buffer_$name -net_name port_net_$name
    set_dont_touch [get_cells port_buffer_$name]
    puts "port buffers: [$bterm getName] gets a buffer again"
    incr restored
}
puts "port buffers: $restored restored"
