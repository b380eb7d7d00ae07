# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps serve the top's own cells and stop at the partitions,
# which take M1 to M6. M7 straps cross the whole die, so every partition's M6
# straps and the top's own M6 straps reach the M8/M9 mesh through them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so they run at half r3's pitch of 21.6 um. r3
# dropped 2.66% on VDD, worst over u_miss between two M7 straps, and by an
# estimate from the straps' sheet resistance most of that lay along the M7 and
# M8 straps between their crossings.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays break the V6 and V8 spacing rules, so these cuts are pitched by hand.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition brings its supplies as M6 straps. The M7 straps of the top
# grid cross them and take a via stack at every crossing.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ptc_bank ptc_miss} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# COMPLETION BUFFER
# The macros bring their supplies as M4 rails. M5 straps at half the core
# pitch cross every rail and meet the M6 straps of the top grid.
define_pdn_grid -name completion -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid completion -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid completion -layers {M4 M5}
add_pdn_connect -grid completion -layers {M5 M6}
