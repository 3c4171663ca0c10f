# SPARE CLOCK REGIONS
# Clusters within reach of a ring register take ring_clk, so that the status register has ring-clock spare flops
# within reach for revision B. The rest take core_clk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
set ring_x {}
set ring_y {}
foreach inst [$block getInsts] {
  if {![string match u_ring.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend ring_x [expr {$x / double($dbu)}]
  lappend ring_y [expr {$y / double($dbu)}]
}
set ::env(SPARE_CLOCK_REGIONS) [list ring_clk \
  [expr {[tcl::mathfunc::min {*}$ring_x] - $reach}] [expr {[tcl::mathfunc::min {*}$ring_y] - $reach}] \
  [expr {[tcl::mathfunc::max {*}$ring_x] + $reach}] [expr {[tcl::mathfunc::max {*}$ring_y] + $reach}]]
utl::info FLW 12 "Ring-clock spare region: [lrange $::env(SPARE_CLOCK_REGIONS) 1 end] um."

# SPARES, CHAINS AND CHECKS
set hooks [file dirname [info script]]
source [file join $hooks revision_b_spares.tcl]
source [file join $hooks .. common post_global_place.tcl]
