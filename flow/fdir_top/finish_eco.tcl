# FINISHING ROUND ON THE REPAIRED TOP
# The ECO round (route_eco.tcl) repairs the routed top on its own extraction and routes every signal net again, after
# which some hold paths and the scan inputs' wires come out otherwise than the round saw them before its route. On
# top-r39, the round's output, its extraction read hold at FF of -13.1 ps on scan_in[35] to spare_0_flop0/SI in shift
# mode and +1.6 ps on tuple_valid to s1_kind[0] in functional mode, and 399.2 ps of slew at SS at wire10779/A, the
# first buffer of scan_in[4]. This round starts from the round's database and its extraction (ECO_INPUT, ECO_SPEF),
# and:
# - puts delay cells in front of each endpoint whose hold is under FINISH_HOLD_MARGIN ps (10) at FF or under
#   FINISH_HOLD_MARGIN_SLOW ps (35) at SS, as long as setup at SS through the cell keeps FINISH_SETUP_MARGIN ps
#   (10). The margin at SS is for flat timing, which reads the top with the slices' own netlists: on top-r39 it put
#   tuple_valid's path to s1_kind[0] at +1.0 ps at SS, where the top's own extraction read +13.3 ps, since the mean
#   clock arrival from which the input delays count moves with the slices' registers;
# - keeps the vertical layers below M7 out of the channel where the scan ports stand (FINISH_CHANNEL, in um), so that
#   the global route takes the ports' wires on M7: the scan inputs' ports stand in the 12 um channel between slices 5
#   and 6, which has no rows, so their first buffers stand at its mouth, 193 um away. On top-r39 scan_in[4]'s wire
#   there had 6,077 ohm and scan_in[5]'s 2,437 ohm, whose route ran on the upper layers; M3 has 36 ohm/um, M5 19 and
#   M7 12.5 in the platform's values;
# - routes the database globally again, and every signal net again from those guides (reroute.tcl), and writes
#   ECO_OUTPUT.
# Setup and hold are read on the extraction for the nets that it names and on placement estimates for the rest, so
# that the delay cells' own nets count (the extraction alone leaves them without wires, EST-0027).
set ::finish_script [file normalize [info script]]
source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname $::finish_script] reroute.tcl]
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# Revision B's margin on the S14 registers, as the flow sets it after the floorplan (post_floorplan.tcl, REVISION B
# MARGIN), so that no delay cell takes it: the first trial of this round, without it, put HB4 cells on
# result_filter_id[11] and [5].
set_max_delay [expr {800 - 150}] -to [get_pins -of_objects [get_fanin -to [get_ports {result_hit result_queue[*] \
  result_filter_id[*]}] -startpoints_only -only_cells -flat] -filter "name == D"]
read_spef $::env(ECO_SPEF)

set hold_margin [expr {[info exists ::env(FINISH_HOLD_MARGIN)] ? $::env(FINISH_HOLD_MARGIN) : 10}]
set hold_margin_slow [expr {[info exists ::env(FINISH_HOLD_MARGIN_SLOW)] ? $::env(FINISH_HOLD_MARGIN_SLOW) : 35}]
set setup_margin [expr {[info exists ::env(FINISH_SETUP_MARGIN)] ? $::env(FINISH_SETUP_MARGIN) : 10}]

proc ::finish_timing {label} {
  foreach corner $::env(CORNERS) {
    puts [format "Finish %s, %s: setup %.1f ps, hold %.1f ps" $label $corner [sta::worst_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  puts "Finish $label: [sta::max_slew_violation_count] slew violations"
}
::finish_timing "before"

remove_fillers
# The channel's vertical layers below M7, before the global route that gives every net its guides
if {[info exists ::env(FINISH_CHANNEL)] && $::env(FINISH_CHANNEL) ne ""} {
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment $::env(FINISH_CHANNEL) -layer $layer -adjustment 1.0
  }
  puts "Finish: M3 and M5 kept out of the channel $::env(FINISH_CHANNEL) um"
}
global_route -congestion_iterations 30
global_route -start_incremental
# The estimate goes after the global route: the other way round, insert_buffer stopped with EST-0104 (inconsistent
# parasitics state).
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}

# REVISION B'S MARGIN
# The ECO round times with the sign-off's constraints, without the bound above, and its late capture (clock_eco.tcl,
# step 5) put three delay buffers in front of the miss_queue registers' leaves for command_start's setup: on top-r39
# u_engine.miss_queue[7], clocked 813.6 ps at SS, then left result_queue[7] 135.6 ps of setup slack against the 150
# that revision B needs. Each S14 register input short of the bound has the delay buffers (clkbuf_port_delay_*) in
# front of its launching register's leaf taken out, one at a time, while it is short; setup repair then works on
# what that costs elsewhere, within the bound.
proc ::clock_pin_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [$inst findITerm CLK]
}

proc ::restore_margin {block} {
  set removed 0
  set margin_pins [get_pins -of_objects [get_fanin -to [get_ports {result_hit result_queue[*] result_filter_id[*]}] \
    -startpoints_only -only_cells -flat] -filter "name == D"]
  foreach pin $margin_pins {
    for {set step 0} {$step < 3} {incr step} {
      set paths [find_timing_paths -to $pin -path_delay max -corner slow]
      if {![llength $paths] || [get_property [lindex $paths 0] slack] >= 0} break
      set start [get_property [lindex $paths 0] startpoint]
      set clock [::clock_pin_of $start]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} break
      set leaf [[[$clock getNet] getFirstOutput] getInst]
      set input [$leaf findITerm A]
      if {$input eq "NULL"} break
      set feed_driver [[$input getNet] getFirstOutput]
      if {$feed_driver eq "NULL" || ![string match clkbuf_port_delay_* [[$feed_driver getInst] getName]]} break
      set buffer [$feed_driver getInst]
      set above [[$buffer findITerm A] getNet]
      set below [$input getNet]
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $below
      $input connect $above
      incr removed
      estimate_parasitics -placement
      read_spef $::env(ECO_SPEF)
      puts [format "Finish margin %s: delay buffer in front of %s taken out" [get_full_name $pin] [$leaf getName]]
    }
  }
  puts "Finish: $removed delay buffers taken out for revision B's margin"
  return $removed
}
# The delay cells stay as they are: in the first trial this repair swapped hold6284, an HB4 cell on tuple_key[244]'s
# path to g_lane_group[7].u_select/tuple_lanes_s1[20], for a BUFx4 in SLVT, and the routed database then missed hold
# there by 11.3 ps at FF.
if {[::restore_margin $block]} {
  set delay_cells [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
  set_dont_touch $delay_cells
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  unset_dont_touch $delay_cells
}
::finish_timing "after the margin"

# DELAY CELLS TO THE MARGIN
# Each endpoint under the margin at FF or at SS gets a delay cell on the input pin of its shortest path at FF where
# the setup slack at SS is largest (the endpoint itself unless a pin on the path has more), the largest of HB4 to HB1 that leaves
# the setup margin through it, at most three cells an endpoint. A cell for which even HB1 breaks the setup margin is
# taken out again, and the endpoint is left as it is.
proc ::best_hold_pin {endpoint} {
  set paths [find_timing_paths -to $endpoint -path_delay min -corner fast]
  set best $endpoint
  set best_slack [get_property $endpoint slack_max]
  if {![llength $paths]} {
    return $best
  }
  # The first point is the startpoint, a register's clock pin, which no delay cell may go on.
  foreach point [lrange [get_property [lindex $paths 0] points] 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_max]
    if {$slack > $best_slack + 1.0} {
      set best $pin
      set best_slack $slack
    }
  }
  return $best
}

proc ::hold_at {endpoint corner} {
  set paths [find_timing_paths -to $endpoint -path_delay min -corner $corner]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

proc ::hold_short {endpoint margin margin_slow} {
  return [expr {[::hold_at $endpoint fast] < $margin || [::hold_at $endpoint slow] < $margin_slow}]
}

set masters {}
foreach name {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R} {
  lappend masters [[ord::get_db] findMaster $name]
}
# A cell on one load of a shared net speeds its other loads a little, so the endpoints are gathered again, three
# sweeps at most: in the first trial, a cell in front of g_slice[3].u_slice/request_lanes[100] brought
# g_slice[7].u_slice/request_lanes[100], on the same net, from over the margin to -17.6 ps at FF.
set added 0
for {set sweep 1} {$sweep <= 3} {incr sweep} {
  set before_sweep $added
  set endpoints {}
  foreach {corner margin} [list fast $hold_margin slow $hold_margin_slow] {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 500 \
      -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {![$endpoint is_top_level_port] && [get_full_name $endpoint] ni $endpoints} {
        lappend endpoints [get_full_name $endpoint]
      }
    }
  }
  foreach name $endpoints {
    set endpoint [get_pins $name]
    set before [list [::hold_at $endpoint fast] [::hold_at $endpoint slow]]
    for {set step 0} {$step < 3 && [::hold_short $endpoint $hold_margin $hold_margin_slow]} {incr step} {
      set pin [::best_hold_pin $endpoint]
      set load [sta::sta_to_db_pin $pin]
      insert_buffer -buffer_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0] -load_pins $pin \
        -buffer_name "finish_hold_$added" -net_name "finish_hold_net_$added"
      set inst [[[$load getNet] getFirstOutput] getInst]
      set output [get_pins "[$inst getName]/Y"]
      set kept 0
      foreach master $masters {
        $inst swapMaster $master
        if {[get_property $output slack_max] >= $setup_margin} {
          set kept 1
          break
        }
      }
      if {!$kept} {
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        $load disconnect
        odb::dbInst_destroy $inst
        $load connect $input_net
        odb::dbNet_destroy $output_net
        break
      }
      incr added
    }
    puts [format "Finish hold %s: %.1f ps at FF and %.1f ps at SS, %d delay cells, now %.1f and %.1f ps" $name \
      {*}$before $step [::hold_at $endpoint fast] [::hold_at $endpoint slow]]
  }
  puts "Finish, sweep $sweep: [expr {$added - $before_sweep}] delay cells on [llength $endpoints] endpoints under\
    $hold_margin ps of hold at FF or $hold_margin_slow ps at SS"
  if {$added == $before_sweep} break
}

# Only the new and the resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_finish.rpt
::finish_timing "before the detailed route"

::route_every_net_again $block $::env(REPORTS_DIR)/5_5_finish_drc.rpt "Finish"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT)
puts "Finish: [detailed_route_num_drvs] routing violations left"
