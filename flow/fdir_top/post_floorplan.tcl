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
  utl::error FLW 20 "No clock tree path in $slice_lib."
}
regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit
set insertion_ps [expr {$insertion * ($unit eq "ns" ? 1000.0 : 1.0)}]
set_clock_latency -[format %.1f $insertion_ps] [get_pins -of_objects [get_cells -filter "ref_name == fdir_slice"] -filter "name == core_clk"]
utl::info FLW 21 [format "Slice clock pins set %.1f ps early until the tree is built." $insertion_ps]
