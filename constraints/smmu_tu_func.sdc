# clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# slew limits
# Data edges stay below the library's 1.263 ns table point, and clock edges
# within the sign-off bar of 150 ps at typical, scaled to the slow corner.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]

# mode
# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# functional mode keeps the reset synchronizers in circuit
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Timing views are written without input drivers, because the block's abstract
# would otherwise count the driver of its clock port into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# master-side AXI
set_input_delay {*}$outside -max 4.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$outside -max 4.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# interconnect-side AXI
set_input_delay {*}$outside -max 6.0 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$outside -max 6.0 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" m_axi_*]

# miss and fill link and core reset
set link_inputs [get_ports {miss_ready fill_valid fill_kind* fill_stream* fill_asid* fill_vpn* fill_ppn* fill_perm* fill_inv_type* fill_enable rst_n}]
set link_outputs [get_ports {miss_valid miss_fault miss_stream* miss_addr* miss_write miss_prot* miss_id* miss_idle fill_ready fill_ack}]
set_input_delay {*}$outside -max 4.35 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 4.35 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# scan data
set_input_delay {*}$outside -max 4.35 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.35 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
