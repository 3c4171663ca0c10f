# SCAN SWAP
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# SLICE CLOCK PINS BEFORE THE TREE
# The tree will drive each slice's clock pin early by the slice's own insertion delay, which its timing view gives
# as a clock tree path. Until the tree is built, that early arrival is set on the pins, so that placement and repair
# see the budgets that the slices' arcs assume. The slow view's figure is used, since setup is repaired at SS.
set slice_lib [lsearch -inline $::env(SLOW_LIB_FILES) *fdir_slice*]
set file [open $slice_lib]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path;.*?values\s*\(\s*"([^"]+)"} $text -> insertion]} {
  utl::error FLW 320 "No clock tree path in $slice_lib."
}
regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit
set insertion_ps [expr {$insertion * ($unit eq "ns" ? 1000.0 : 1.0)}]
set slice_clocks [get_pins -of_objects [get_cells -filter "ref_name == fdir_slice"] -filter "name == core_clk"]
set_clock_latency -[format %.1f $insertion_ps] $slice_clocks
utl::info FLW 321 [format "Slice clock pins set %.1f ps early until the tree is built." $insertion_ps]

# REVISION B MARGIN
# Revision B puts a spare gate in front of the S12 hit, queue and filter ID registers and may resize nothing, so the
# flow repairs their paths to 150 ps of setup slack. The bound lives here and in the stages' written constraints,
# never in the sign-off constraints.
set margin_ports [get_ports {result_hit result_queue[*] result_filter_id[*]}]
set margin_registers [get_fanin -to $margin_ports -startpoints_only -only_cells -flat]
set margin_pins [get_pins -of_objects $margin_registers -filter "name == D"]
set_max_delay [expr {800 - 150}] -to $margin_pins
utl::info FLW 322 "Revision B margin: [llength $margin_pins] S12 register inputs bounded to 650 ps."
