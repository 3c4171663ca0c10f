# SCAN SWAP
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# REVISION B MARGIN
# Revision B puts a spare gate in front of the S14 hit, queue and filter ID registers and may resize nothing, so the
# flow repairs their paths to 150 ps of setup slack. The bound lives here and in the stages' written constraints,
# never in the sign-off constraints.
set margin_ports [get_ports {result_hit result_queue[*] result_filter_id[*]}]
set margin_registers [get_fanin -to $margin_ports -startpoints_only -only_cells -flat]
set margin_pins [get_pins -of_objects $margin_registers -filter "name == D"]
set_max_delay [expr {800 - 150}] -to $margin_pins
utl::info FLW 322 "Revision B margin: [llength $margin_pins] S14 register inputs bounded to 650 ps."
