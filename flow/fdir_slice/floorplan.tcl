source [file join $::env(FLOW_INPUTS) flow common scan_swap.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# EAST STRIP
# The response registers sit in a band along the south edge of the strip, near their pins, and the row map
# above them, so the timing-driven placer cannot pull them into the column channels. The regions are exclusive,
# because the detailed placer admits no other cell into any region. A 2 um row band under the response region is
# left for the port buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [expr {round(($::strip_x + 2.0) * $::dbu)}]
set right [$core xMax]
set bottom [$core yMin]
set groups [list \
  response {response_*} [expr {$bottom + round(2.0 * $::dbu)}] [expr {$bottom + round(10.0 * $::dbu)}] \
  row_map {u_row_map.*} [expr {$bottom + round(12.0 * $::dbu)}] [expr {round([lindex $::level_y 1] * $::dbu)}]]

foreach {name pattern low high} $groups {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $low $right $high
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Region $name: $members cells."
}
