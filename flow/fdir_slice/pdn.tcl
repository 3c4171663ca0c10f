# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top lands its M7 straps on the M6 straps, which are therefore the slice's supply pins. The M5 straps stand
# 2.7 um apart, so that a cell's rail reaches a via stack within 1.35 um. At 5.4 um the flow's own analysis gave
# 1.36% of static drop on VSS in the channels (slice-r10), over the slice's 1.0% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The M5 straps of the core grid run over the SRAMs and drop onto their horizontal M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
