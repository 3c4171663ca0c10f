# ECO ON THE ROUTED TOP
# The routed top is timed on extracted parasitics at each corner. Where a corner misses, a round repairs the clock
# tree (flow/fdir_top/clock_eco.tcl: long twig nets, far clock sinks, early gated branches and the port registers'
# arrivals), then slews, setup and hold, and routes every signal net again from the global route's guides
# (flow/fdir_top/reroute.tcl). Routing only the changed nets around the kept wires did not converge on the top (see
# the ROUNDS section). The preamble and the procedures ::extract_and_time and ::misses repeat those of
# flow/common/route_eco.tcl, whose content enters the hash of the slice's ECO stage: sharing them there would
# rebuild the signed-off slice from its ECO onward, so that is left for the slice's next rebuild.
set ::eco_script [file normalize [info script]]
source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname $::eco_script] far_sinks.tcl]
source [file join [file dirname $::eco_script] clock_eco.tcl]
source [file join [file dirname $::eco_script] reroute.tcl]
read_db [expr {[info exists ::env(ECO_EXTRACT_DB)] ? $::env(ECO_EXTRACT_DB) : $::env(ECO_INPUT)}]
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
set_dont_use $::env(DONT_USE_CELLS)

# Extraction rewrites each net's wires and drops the detailed router's patches (min-area and via enclosure): after
# an extraction in this session, top-r14's round began its route at 399,235 violations a tenth of the way into the
# first pass, against the 170 that the routed database holds. The routed database is therefore extracted in a
# session of its own (this script with ECO_EXTRACT_ONLY set), and this session reads the parasitics.
if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_EXTRACT_ONLY)
  exit
}

proc ::extract_and_time {spef database} {
  set ::env(ECO_EXTRACT_ONLY) $spef
  set ::env(ECO_EXTRACT_DB) $database
  exec openroad -exit -no_init -threads [thread_count] $::eco_script >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT_ONLY) ::env(ECO_EXTRACT_DB)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# A corner misses when its setup or hold slack is under ECO_GUARD (5 ps), or when a slew or capacitance limit is
# broken.
proc ::misses {} {
  set guard [expr {[info exists ::env(ECO_GUARD)] ? $::env(ECO_GUARD) : 5}]
  set misses {}
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "ECO timing %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    if {$setup < $guard || $hold < $guard} {
      lappend misses $corner
    }
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "ECO electrical: $slews slew and $caps capacitance violations"
  if {$slews || $caps} {
    lappend misses electrical
  }
  return $misses
}

# The pins of every signal net, with the place and orientation of their cells. A net whose list differs after the
# repair is routed again.
proc ::net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# DELAY CELLS ON NARROW WINDOWS
# The tuple inputs' window is narrow at the west end: their registers are clocked after the mean, and the derates
# widen that to about 115 ps of hold at FF, while a delay cell costs about three times at SS what it gives at FF. On
# such paths the resizer inserts nothing and stops with RSZ-0064 (top-r13 and top-r14, after the tree). Each
# endpoint still short of hold at FF here gets delay cells, one at a time, on the cell input of its shortest path
# whose worst setup slack is the largest, so that a path that shares its start with a long one is delayed after the
# two part: on top-r14 the shortest path to s1_kind[0] ran from tuple_valid through its input buffer straight into
# the register's AO32, while the input buffer's other load led a path with 8 ps of setup slack to the same
# register. Each cell is the largest of HB4 to HB1 (HB1 also in LVT and SLVT) that leaves setup at SS met through
# it, and none goes in where even the smallest breaks it. What stays short is left for the sign-off to measure.
proc ::path_slack {pin kind corner} {
  set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc ::hold_pin {endpoint} {
  set paths [find_timing_paths -to $endpoint -path_delay min -corner fast]
  set best $endpoint
  set best_slack [get_property $endpoint slack_max]
  if {![llength $paths]} {
    return $best
  }
  foreach point [get_property [lindex $paths 0] points] {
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

proc ::hold_by_delay_cells {setup_margin} {
  set block [ord::get_db_block]
  set cells {}
  foreach cell {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_SL} {
    lappend cells [[ord::get_db] findMaster $cell]
  }
  # A delay cell on a shared pin can bring other endpoints short, so the endpoints are gathered again, three sweeps
  # at most.
  set added 0
  for {set sweep 1} {$sweep <= 3} {incr sweep} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 2000 \
      -endpoint_path_count 1] {
      lappend endpoints [get_property $path endpoint]
    }
    set before $added
    set short 0
    foreach endpoint $endpoints {
      for {set step 0} {$step < 4} {incr step} {
        if {[::path_slack $endpoint min fast] >= 0} break
        set pin [::hold_pin $endpoint]
        set load [sta::sta_to_db_pin $pin]
        insert_buffer -buffer_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0] -load_pins $pin \
          -buffer_name "eco_hold_$added" -net_name "eco_hold_net_$added"
        set inst [[[$load getNet] getFirstOutput] getInst]
        set output [get_pins "[$inst getName]/Y"]
        set kept 0
        foreach master $cells {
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
      if {[::path_slack $endpoint min fast] < 0} {
        incr short
      }
    }
    puts "ECO delay cells, sweep $sweep: [expr {$added - $before}] added on [llength $endpoints] endpoints short of hold\
      at FF, $short still short"
    if {$added == $before} break
  }
}

# HOLD CELLS AFTER THE CLOCK REPAIR
# Earlier hold repair sized its delay cells for the clock arrivals that it saw. Once the clock repair has moved a
# register's clock, some of them cost setup for no hold: on routed top-r19 the S1 registers under the west twig
# arrived up to 44 ps after the port registers' mean, their tuple inputs carried two HB4 delay cells of 117 and
# 131 ps at SS, and with those registers brought to the mean the trial of the clock repair read -13.3 ps of setup on
# such a path. Each delay cell on a path with less than ECO_TRIM_SETUP ps (20) of setup slack at SS takes the
# smallest of the HB delay cells, in the same threshold voltage, that keeps its hold slack at FF above the hold
# margin; a smaller cell fits in the larger one's place. A cell with one load goes altogether where that load's
# hold slack stays above the margin without it: on routed top-r38 the global route's hook had put HB4 cells in front
# of u_engine.beat_lanes[225] and [132], whose setup then missed by 157.2 and 146.6 ps at SS, while their hold at FF
# was 86 and 93 ps with the cells, about 40 ps without.
proc ::bypass_hold_cell {inst hold_margin} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getITerms]] != 2 ||
      [llength [$output_net getBTerms]]} {
    return 0
  }
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      set load $iterm
    }
  }
  $load disconnect
  $load connect $input_net
  if {[get_property [::sta_pin $load] slack_min] < $hold_margin} {
    $load disconnect
    $load connect $output_net
    return 0
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return 1
}

proc ::trim_hold_cells {hold_margin} {
  set limit [expr {[info exists ::env(ECO_TRIM_SETUP)] ? $::env(ECO_TRIM_SETUP) : 20}]
  set block [ord::get_db_block]
  set trimmed 0
  set removed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^HB([1-4])xp67_ASAP7_75t_(\w+)$} $name -> size flavour]} continue
    set output [get_pins "[$inst getName]/Y"]
    if {[get_property $output slack_max] >= $limit} continue
    if {[::bypass_hold_cell $inst $hold_margin]} {
      incr removed
      continue
    }
    set original [$inst getMaster]
    set chosen $original
    for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
      set master [[ord::get_db] findMaster "HB${smaller}xp67_ASAP7_75t_$flavour"]
      if {$master eq "NULL"} break
      $inst swapMaster $master
      if {[get_property $output slack_min] < $hold_margin} break
      set chosen $master
    }
    $inst swapMaster $chosen
    if {$chosen ne $original} {
      incr trimmed
    }
  }
  puts "ECO: $removed hold delay cells taken out and $trimmed made smaller for setup"
}

# INPUTS LEFT TO THEIR PORTS
# repair_design leaves a net that the constraints hold constant, such as scan_mode in functional mode, and the
# sign-off still measures its slew: on routed top-r38 scan_mode reached its three loads in the spine at 557 to
# 561 ps at SS, from its port in the channel between slices 5 and 6, which has no rows. After repair_design, an
# input port's net with more than one load, where a load still sees more than ECO_PORT_SLEW ps (the
# specification's 320) less the margin, gets one buffer at the row point nearest its port, which then drives the
# loads. A net of one load already has its first buffer there.
proc ::buffer_port_nets {block margin} {
  set limit [expr {([info exists ::env(ECO_PORT_SLEW)] ? $::env(ECO_PORT_SLEW) : 320) - $margin}]
  set master [lindex [get_lib_cells */BUFx12f_ASAP7_75t_R] 0]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    if {[$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getITerms]] < 2} continue
    if {[llength [get_clocks -quiet [$bterm getName]]]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      set worst [expr {max($worst, [get_property [::sta_pin $iterm] slew_max])}]
    }
    if {$worst <= $limit} continue
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
      set r [$row getBBox]
      set x [expr {min(max($px, [$r xMin]), [$r xMax])}]
      set y [expr {min(max($py, [$r yMin]), [$r yMax])}]
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $x $y]
      }
    }
    lassign $best d x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -location $location \
      -buffer_name "port_buffer_$added" -net_name "port_buffer_net_$added"
    puts [format "Port %s: %d loads, %.1f ps of slew at SS; a buffer at (%.1f, %.1f) um" [$bterm getName] \
      [llength [$net getITerms]] $worst {*}$location]
    incr added
  }
  puts "Input ports: $added buffers on nets that repair_design left over the slew limit"
}

# ROUNDS
# The global router runs on the whole database first, since the resizer's callbacks crash it otherwise (signal 11
# in GlobalRouter::addDirtyNet) and the detailed router needs guides for the nets that it routes again. Cells that
# keep their master stay locked, so only new and resized cells move.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
::extract_and_time $spef $::env(ECO_INPUT)
for {set round 1} {$round <= $rounds} {incr round} {
  if {![llength [::misses]]} break
  puts "ECO round $round"

  remove_fillers
  global_route -congestion_iterations 30
  global_route -start_incremental
  set before [::net_pins $block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  ::rehang_far_sinks $block
  # Hold cells that cost setup go first, so that the clock repair's late capture (step 5) does not delay leaves for
  # misses that they alone make, and again after it, for the arrivals that it moves.
  ::trim_hold_cells $hold_margin
  if {![info exists ::env(ECO_CLOCK)] || $::env(ECO_CLOCK)} {
    ::repair_clock_tree $block
  }
  # PARASITICS OF NEW NETS
  # The extraction knows only the nets that were routed. Every net is estimated from the placement, the extraction
  # is read again over the nets that it names, and the clock repair's wire models go back on the nets that it
  # changed. Without the estimate the resizer timed the nets that the round makes without wires (EST-0027): in the
  # first trial on top-r38 its hold repair put an HB4 cell on tuple_valid's path to u_engine.state[4], which the
  # round saw meet setup and a placement estimate of the same database put at -60.5 ps at SS.
  estimate_parasitics -placement
  read_spef $spef
  ::reapply_models
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
  ::buffer_port_nets $block $slew_margin
  ::trim_hold_cells $hold_margin
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  # After the global route of top-r13 the hold repair ran 1,240 iterations in 23 minutes, the last 800 of them
  # without gain on the tuple inputs' paths, which the delay-cell pass below takes instead.
  # The HB delay cells, which the platform's list bars, serve hold alone. With them free for the whole round,
  # repair_design took HB1xp67 as the repeater on long wires: on top-r14 two such repeaters on the final merge's
  # paths, wire28717 and wire28716, switched in 308 and 245 ps at SS once routed, and setup fell to -406.4 ps. The
  # round itself had seen -0.6 ps, since it times the nets that it creates without parasitics (EST-0027).
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_iterations 500 -verbose
  ::hold_by_delay_cells $setup_margin
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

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
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # The repaired database's timing, on the extracted wires and the new nets' estimates, before the detailed route.
  # A trial (ECO_TRIAL names a database) stops here and writes the database with its guides.
  puts "ECO round $round before the detailed route:"
  ::misses
  if {[info exists ::env(ECO_TRIAL)]} {
    write_db $::env(ECO_TRIAL)
    exit
  }

  # Every signal net is routed again from the guides (flow/fdir_top/reroute.tcl). With guides kept only for the
  # nets that the round had touched, and the other nets' wires kept, top-r14's round ended its 6 passes at 397
  # violations, and on top-r19 the router stopped in its first pass on DRT-1231 at a pin that the round had not
  # touched.
  set after [::net_pins $block]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      incr changed
    }
  }
  puts "ECO round $round: $changed of [dict size $after] signal nets changed"
  ::route_every_net_again $block $::env(REPORTS_DIR)/5_4_eco_drc.rpt "ECO round $round"
  filler_placement $::env(FILL_CELLS)
  global_connect

  # Extraction drops the router's patches (min-area and via enclosure), so the database is written before it.
  write_db $::env(ECO_OUTPUT)
  ::extract_and_time $spef $::env(ECO_OUTPUT)
}

# VERDICT
# Without a round the routed database goes on as it was read. What still misses is left for the sign-off to
# measure.
set misses [::misses]
puts "ECO: [expr {[llength $misses] ? "misses at [join $misses {, }]" : "timing and slews met"}] after\
  [expr {$round - 1}] rounds"
if {$round > 1} {
  puts "ECO: [detailed_route_num_drvs] routing violations left"
} else {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
}
