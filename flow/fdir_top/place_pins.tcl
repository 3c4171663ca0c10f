# PIN PLACEMENT
# Tuples enter at the west end of the spine and results leave at its east end. Clocks, resets and the ring use the
# north centre channel, between slices 1 and 2, and the scan pins the south centre channel.

proc spread_pins {names edge start end layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + ($index + 0.5) * $step}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      west { set location [list 0 $along]; set size [list 0.25 $width] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list 0.25 $width] }
      south { set location [list $along 0]; set size [list $width 0.25] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.25] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# SPINE AND CHANNELS
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set slice_master [[ord::get_db] findMaster fdir_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set margin $::env(SLICE_EDGE_MARGIN)
set spacing $::env(SLICE_SPACING)

set spine_bottom [expr {$margin + $slice_height}]
set spine_top [expr {[$die yMax] / double($dbu) - $margin - $slice_height}]
set channel_left [expr {$margin + 2 * $slice_width + $spacing}]
set channel_right [expr {$channel_left + $spacing}]

# WEST: TUPLES
set tuple_pins [concat tuple_valid [bus_bits tuple_flags 8] [bus_bits tuple_tag 16] [bus_bits tuple_key 320]]
spread_pins $tuple_pins west [expr {$spine_bottom + 1}] [expr {$spine_top - 1}] {M4 M6}

# EAST: RESULTS
set result_pins [concat result_valid result_hit [bus_bits result_queue 10] [bus_bits result_filter_id 16] \
  [bus_bits result_tag 16] [bus_bits result_flags 8]]
spread_pins $result_pins east [expr {$spine_bottom + 10}] [expr {$spine_top - 10}] {M4 M6}

# NORTH: CLOCKS, RESETS AND RING
# The clocks sit in the middle of the group, closest to the spine centre where both trees start.
set north_pins [concat [bus_bits ring_in_data 8] ring_in_data_strobe ring_in_command_strobe [bus_bits ring_node_id 8] \
  core_rst_n core_clk ring_clk ring_rst_n \
  ring_out_command_strobe ring_out_data_strobe [bus_bits ring_out_data 8]]
spread_pins $north_pins north [expr {$channel_left + 1}] [expr {$channel_right - 1}] {M5}

# SOUTH: SCAN
set scan_pins [concat scan_mode scan_enable [bus_bits scan_in 37] [bus_bits scan_out 37]]
spread_pins $scan_pins south [expr {$channel_left + 1}] [expr {$channel_right - 1}] {M5 M7}
