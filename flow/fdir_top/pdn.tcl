# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 and M6 straps serve the spine's rows and stop at the slices. M7 straps cross the whole die and carry
# the supply pins. M6 straps are kept sparse because M6 carries the spine buses.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 3.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's rule deck needs 45 nm between V6 cuts, more than the LEF's 34 nm, so the cut pitch is set here.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# SLICE GRID
# The M7 straps land on each slice's M6 supply pins.
define_pdn_grid -name slice -macro -cells fdir_slice -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
