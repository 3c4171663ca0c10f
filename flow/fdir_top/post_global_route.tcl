# HOLD LEFT OVER
# The resizer's hold repair can stop short on a few endpoints: on top-r38 it held s3_lanes[81]/SI at -21.4 ps against
# the 20 ps margin for a thousand iterations and gave up. Each endpoint still under the margin gets delay cells in front
# of its pin, three at most, as long as its setup holds.
set margin $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set added 0
global_route -start_incremental
# Paths are gone once the netlist changes, so the endpoints are named first.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {![$endpoint is_top_level_port]} {
    lappend endpoints [get_full_name $endpoint]
  }
}
foreach name $endpoints {
  set endpoint [get_pins $name]
  set load [sta::sta_to_db_pin $endpoint]
  set location [[$load getInst] getLocation]
  for {set step 0} {$step < 3} {incr step} {
    if {[get_property [lindex [find_timing_paths -to $endpoint -path_delay min] 0] slack] >= $margin} break
    set feed [$load getNet]
    set cell [odb::dbInst_create $block $delay_master "hold_delay_$added"]
    set net [odb::dbNet_create $block "hold_delay_net_$added"]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    $load disconnect
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $load connect $net
    set setup [find_timing_paths -to $endpoint -path_delay max]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < 0} {
      $load disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      $load connect $feed
      break
    }
    incr added
  }
  puts [format "Hold left over: %s at %.1f ps after %d delay cells" [get_full_name $endpoint] \
    [get_property [lindex [find_timing_paths -to $endpoint -path_delay min] 0] slack] $step]
}
global_connect
detailed_placement
global_route -end_incremental
puts "Hold left over: $added delay cells added."

# HOLD MARGINS AT THE SLICES
# The repair is done, so the extra hold uncertainty of flow/fdir_top/pre_global_route.tcl goes before the stage
# writes its SDC, and the later stages time with the constraints' own.
unset_clock_uncertainty -hold $::slice_response_clocks
unset_clock_uncertainty -hold $::slice_clock_pins
