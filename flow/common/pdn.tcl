# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros bring their supplies as M4 rails. M5 straps at half the core
# pitch cross every rail and meet the M6 straps of the core grid.
define_pdn_grid -name macro -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
