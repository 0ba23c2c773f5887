# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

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
# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# shift mode bypasses the reset synchronizers so that scan loads cannot reset the chains
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# Timing views are written without input drivers, because an abstract would
# otherwise count the driver of its clock port into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# The layout flow times both corners in one session, where the register
# nearest the mean at both can stand 0.06 ns off the fast corner's mean, and
# hold cells then go to the wrong ports. It names the corner that it repairs
# hold at, and takes the register nearest that corner's mean instead.
# Sign-off times one corner at a time and never names one.
if {[info exists ::port_reference_corner]} {
    foreach {name clock} {core clk apb pclk} {
        set arrivals [dict get [::clock_arrival::sinks $clock] $::port_reference_corner]
        set mean [::clock_arrival::mean $arrivals]
        set nearest ""
        dict for {pin time} $arrivals {
            if {$nearest eq "" || abs($time - $mean) < $gap} {
                set nearest $pin
                set gap [expr {abs($time - $mean)}]
            }
        }
        set $name [list -clock $clock -reference_pin $nearest]
    }
}

# master-side AXI
set_input_delay {*}$core -max 3.5 [get_ports -filter "direction == input" s*_axi_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" s*_axi_*]
set_output_delay {*}$core -max 3.5 [get_ports -filter "direction == output" s*_axi_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" s*_axi_*]

# interconnect-side AXI
set_input_delay {*}$core -max 4.3 [get_ports -filter "direction == input" m*_axi_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" m*_axi_*]
set_output_delay {*}$core -max 4.3 [get_ports -filter "direction == output" m*_axi_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" m*_axi_*]

# walk AXI
set_input_delay {*}$core -max 3.9 [get_ports -filter "direction == input" w_axi_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" w_axi_*]
set_output_delay {*}$core -max 3.9 [get_ports -filter "direction == output" w_axi_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" w_axi_*]

# interrupt and scan chains of the core
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_output_delay {*}$core -max 4.35 [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]
set_input_delay {*}$core -max 20.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 20.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# APB and its scan chain
set_input_delay {*}$apb -max 8.0 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0.0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 8.0 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0.0 [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 20.0 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max 20.0 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[20]}]

# crossings
# The APB handshake crosses between clk and pclk through two-stage
# synchronizers. The delay of each crossing wire is bounded to one core period
# and its hold check dropped, because the synchronizer tolerates any phase.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# Both resets assert asynchronously and release through synchronizers on their
# own clocks, so their paths are bounded in delay and not checked for hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
