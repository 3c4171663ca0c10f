set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
# An empty SPEF setting means that the level has not been routed yet.
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SDC FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  if {[string match *SPEF $name] && $::env($name) eq ""} continue
  if {![file isfile $::env($name)]} {
    fail "$name: no file '$::env($name)'"
  }
}
foreach library $::env(FLAT_LIBRARIES) {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
}

# DESIGN
# The slice's timing view is not read, so every slice instance links to the slice netlist. The platform's Liberty
# times some pins from an output, which OpenSTA reports once for each cell.
suppress_msg 1212
foreach library $::env(FLAT_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fdir_top

set slices [get_cells -filter "ref_name == fdir_slice" *]
if {[llength $slices] != 8} {
  fail "the top holds [llength $slices] slice instances instead of 8"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    fail "[get_full_name $slice] is not linked to the slice netlist"
  }
}

# The link leaves a cell without a model as a black box, which would drop its paths. Only physical cells may be.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr unknown $master
  }
}
if {[dict size $unknown]} {
  fail "no timing model for [dict keys $unknown]"
}

# PARASITICS
set absent {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  lappend absent top
}
if {$::env(FLAT_SLICE_SPEF) ne ""} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
} else {
  lappend absent slices
}
if {[llength $absent]} {
  puts "NOTE no parasitics for the [join $absent { and the }], so their wires are not timed"
}

# CONSTRAINTS
# FDIR_TIME_SHIFT_PATHS is the flow's setting for its hold repair. Without it, functional mode holds the scan
# controls low.
unset -nocomplain ::env(FDIR_TIME_SHIFT_PATHS)

# Until the top has its own tree, its unbuffered clock nets would swamp the slices' trees, so every clock stays ideal.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(FLAT_SDC)

# The slice's constraints derate the SRAM, which has a typical view only, twice as much as the cells. The top's
# constraints place no SRAM, so the derate is repeated here for the flattened slices.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {!$::clock_tree_built} {
  puts "NOTE the top has no clock tree, so every clock is ideal"
}
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1
puts [format "FIGURE flat_%s_%s_setup_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_%s_%s_hold_ps %.1f" $mode $corner $hold]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained path"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack in $mode at $corner"
}
puts PASS
