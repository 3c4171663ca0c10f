# TRUNK BALANCED ON A FIRST GLOBAL ROUTE (design review R34)
# Run by flow/top.mk after the clock-tree stage when the designed trunk is built (TOP_TRUNK = 1). It reads the
# stage's database, routes it globally with the global-route stage's settings (flow/fdir_top/pre_global_route.tcl),
# times it on that route, balances the trunk's taps and its latency (::balance_routed in flow/fdir_top/trunk.tcl) and
# writes the database that the global-route stage reads. It runs in a session of its own, because a second global
# route in one session left pins without a route (EST-0026 on about a thousand pins, in a trial on top-r33's
# clock-tree database).
source $::env(BALANCE_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set hooks [file dirname [file normalize [info script]]]
source [file join $hooks pre_global_route.tcl]
source [file join $hooks far_sinks.tcl]
source [file join $hooks trunk.tcl]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
if {[$block findInst trunk_1_0] eq "NULL"} {
  utl::error FLW 338 "Trunk balance: the clock-tree database has no designed trunk."
}
::balance_routed $block
write_db $::env(RESULTS_DIR)/4_cts.odb
puts "Trunk balance: $::env(RESULTS_DIR)/4_cts.odb written."
