source [file join [file dirname [info script]] geometry.tcl]

# Every signal pin is on the south edge, which faces the spine. Pins use M5, two tracks apart.
set pitch 0.096
set depth 0.5

# REQUEST LANES
# Each word's lanes enter under its column's channel in lane order, so lane i runs straight up to bit i of
# both ways. Lanes 319:256 carry the w2 key bits and the write control.
set lanes {0 {0 127} 1 {128 255} 2 {256 319}}
dict for {word range} $lanes {
  lassign $range first last
  set x [expr {[dict get $::channel_centre $word] - ($last - $first) * $pitch / 2.0}]
  for {set lane $first} {$lane <= $last} {incr lane} {
    place_pin -pin_name "request_lanes\[$lane\]" -layer M5 -location [list $x 0] -pin_size [list 0.024 $depth] \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# CLOCK
# The clock enters in the 2 um gap between the w2 and w1 columns, near the middle of the registers, which keeps
# the port's wire to the root of the tree short.
place_pin -pin_name core_clk -layer M5 -location [list [expr {[dict get $::column_x 1] - $::column_gap / 2.0}] 0] \
  -pin_size [list 0.024 $depth] -force_to_die_boundary

# CONTROLS AND RESPONSES
# The rest of the south edge east of the columns holds the controls and then the responses, spread evenly in
# this order.
set names {}
foreach pattern {request_kind* request_row* core_reset slice_id* scan_enable scan_in* response_valid response_hit
  response_data* scan_out*} {
  set group {}
  foreach port [get_ports $pattern] {
    lappend group [get_name $port]
  }
  lappend names {*}[lsort -dictionary $group]
}
set die_right [expr {[[[ord::get_db_block] getDieArea] xMax] / double($::dbu)}]
set step [expr {($die_right - $::strip_x - 2.0) / [llength $names]}]
set x [expr {$::strip_x + 1.0 + $step / 2.0}]
foreach name $names {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list 0.024 $depth] -force_to_die_boundary
  set x [expr {$x + $step}]
}
