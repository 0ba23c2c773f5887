read_db $::env(HANDOFF_DB)

# every instance with its supply pins, fill and diodes included, for LVS
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
