# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 and straps on Metal5, which are the block's supply pins for
# the top's TopMetal1 straps. Metal1 and Metal5 both run east-west, so narrow
# Metal4 straps join each rail to the Metal5 straps above it.
define_pdn_grid -name core -voltage_domains CORE -pins {Metal5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 0.8 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 30.24 -offset 6.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
