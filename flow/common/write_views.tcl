source $::env(VIEW_VARS)
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

# ONE CORNER
# Only VIEW_CORNER is loaded, because with both corners loaded the fast view gets the slow clock-to-output.
# The flow's configuration names the slow and fast lists; the typical one is the platform's TT list with the same
# additional views (the SRAM's view is typical only, so it serves every corner).
if {$corner eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# CONSTRAINTS
# The SDC leaves the clock port undriven when WRITE_VIEWS is set. A database with its clock tree (VIEW_PROPAGATED)
# gives propagated clocks, and its port budgets count from the mean clock arrival, as in the flow. The parasitics
# come first, from VIEW_SPEF where it is given, so that the register nearest the mean is chosen on them.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set ::env(WRITE_VIEWS) 1
set propagated $::env(VIEW_PROPAGATED)
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
puts "Views: $::env(VIEW_DIR)/${design}_$corner.lib from [file tail $::env(VIEW_ODB)], clocks [expr {$propagated ? "propagated" : "ideal"}]."
