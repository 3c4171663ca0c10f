proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
# An empty MARGIN_SPEF means that the database has not been routed yet.
source [file join [file dirname [info script]] timed_database.tcl]
::read_timed_database $::env(MARGIN_ODB) $::env(MARGIN_LIBRARIES) $::env(MARGIN_SPEF) $::env(MARGIN_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESULT REGISTERS
# The S14 registers are the start points behind the east result ports, one for each port bit.
set ports [get_ports {result_hit result_queue[*] result_filter_id[*]}]
set registers [get_cells -of_objects [get_fanin -to $ports -startpoints_only -flat]]
if {[llength $ports] != 27 || [llength $registers] != [llength $ports]} {
  fail "found [llength $registers] result registers behind [llength $ports] result ports"
}
set endpoints [get_pins -of_objects $registers -filter "lib_pin_name == D"]
set slack 1e30
foreach pin $endpoints {
  set slack [expr {min($slack, [get_property $pin slack_max])}]
}
if {$slack > 1e6} {
  fail "the result registers are not timed"
}
report_checks -path_delay max -to $endpoints -digits 1
puts [format "FIGURE revision_b_setup_slack_ps %.1f" $slack]

# RESERVED CLUSTER
# The flow reserves the cluster revision_b_spare_<role> beside the register named hit_select or merged_hit.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]]
}
set drivers {}
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(hit_select|merged_hit)\$} [$inst getName]]} {
    lappend drivers $inst
  } elseif {[string match revision_b_spare_* [$inst getName]]} {
    lappend spares {*}[center $inst]
  }
}
if {[llength $drivers] != 1 || ![llength $spares]} {
  fail "found [llength $drivers] hit select registers and [expr {[llength $spares] / 2}] reserved spare cells"
}
set xs [lmap {x y} $spares {set x}]
set ys [lmap {x y} $spares {set y}]
lassign [center [lindex $drivers 0]] x y
set distance [expr {hypot($x - [tcl::mathop::+ {*}$xs] / [llength $xs], $y - [tcl::mathop::+ {*}$ys] / [llength $ys])}]
puts [format "FIGURE revision_b_spare_distance_um %.1f" $distance]

set missed {}
if {$slack < 150.0} {
  lappend missed "setup slack under 150 ps"
}
if {$distance > 10.0} {
  lappend missed "reserved cluster farther than 10 um"
}
if {[llength $missed]} {
  fail [join $missed {, }]
}
puts PASS
