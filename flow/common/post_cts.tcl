set block [ord::get_db_block]

# The platform's *xp* pattern bars the HB delay cells too. The clock balancing and hold repair below use them,
# because a plain BUFx2 gives only about 17 ps at FF.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_propagated_clock [all_clocks]

# The clock port behind a clock pin, and the first clock gate on the way, through buffers and clock gates.
proc ::clock_branch {iterm} {
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list "" $gate]
}

proc ::mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

set branches {}
set branch_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set branch [::clock_branch $clock_pin]
    dict lappend branches $branch "[$inst getName]/CLK"
    dict set branch_nets $branch [$clock_pin getNet] 1
  }
}
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder hangs each clock gate near the root and builds its branch apart. With CLOCK_GATE_BALANCE (the
# default), delay cells go in front of each gate until its registers arrive at FF within 10 ps of the ungated
# registers of the same clock port.
if {![info exists ::env(CLOCK_GATE_BALANCE)] || $::env(CLOCK_GATE_BALANCE)} {
  set delays 0
  dict for {branch pins} $branches {
    lassign $branch port gate
    if {$gate eq "" || ![dict exists $branches [list $port ""]]} continue
    set ungated [::mean_arrival [dict get $branches [list $port ""]] arrival_min_rise]
    for {set step 0} {$step < 8} {incr step} {
      set gap [expr {$ungated - [::mean_arrival $pins arrival_min_rise]}]
      if {$gap < 10.0} break
      set cell [expr {$gap > 40.0 ? "HB4xp67" : "HB2xp67"}]
      insert_buffer -buffer_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_$::env(CLOCK_DELAY_VT)] 0] \
        -load_pins [get_pins "$gate/CLK"] -buffer_name "clock_gate_delay_$delays"
      incr delays
      estimate_parasitics -placement
    }
    puts [format "Clock gate %s: %d delay cells, %.1f ps before the ungated mean of %s at FF" $gate $step \
      [expr {$ungated - [::mean_arrival $pins arrival_min_rise]}] $port]
  }
}

# SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own beside it, driven by a second buffer that sits at the driver of a
# net of the ungated register tree. The level-1 SRAMs have their clock pins on the far edge of the core, up to
# 90 um from any register, and this keeps that wire off the tree. Of the nets on the ungated paths from the port,
# the one is taken that brings the SRAM clock nearest to SRAM_CLOCK_EARLY_PS before the mean arrival of the
# ungated registers, at SS and at FF alike. Slightly early SRAM clocks ease the 50 ps hold of the SRAM inputs and
# help the read paths, which are the slice's longest.
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set early $::env(SRAM_CLOCK_EARLY_PS)

proc ::place_centred {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

set index 0
foreach {name port} $::sram_clocks {
  if {![dict exists $branches [list $port ""]]} {
    error "SRAM $name: no ungated register of clock port '$port' to feed its clock from"
  }
  set ungated [dict get $branches [list $port ""]]
  set target_slow [expr {[::mean_arrival $ungated arrival_max_rise] - $early}]
  set target_fast [expr {[::mean_arrival $ungated arrival_min_rise] - $early}]

  # Feeds: the trunk nets between the port's net and the leaf nets of the ungated registers, the port's own net
  # aside. A leaf net is already as late as its registers.
  set feeds {}
  foreach leaf [dict keys [dict get $branch_nets [list $port ""]]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set net [[[$driver getInst] findITerm A] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]] && ![dict exists $feeds [$net getName]]} {
      dict set feeds [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }

  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set far [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
  set near [odb::dbInst_create $block $sram_buffer "sram_clock_driver_$index"]
  ::place_centred $far $x $y
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$far findITerm Y] connect $net
  $clock_pin connect $net
  set net [odb::dbNet_create $block "sram_clock_feed_$index"]
  $net setSigType CLOCK
  [$near findITerm Y] connect $net
  [$far findITerm A] connect $net

  set chosen ""
  dict for {feed_name feed} $feeds {
    lassign [[$feed getFirstOutput] getAvgXY] found feed_x feed_y
    ::place_centred $near $feed_x $feed_y
    [$near findITerm A] connect $feed
    estimate_parasitics -placement
    set pin [get_pins "$name/clk"]
    set error [expr {max(abs([get_property $pin arrival_max_rise] - $target_slow),
      abs([get_property $pin arrival_min_rise] - $target_fast))}]
    if {$chosen eq "" || $error < $chosen_error} {
      set chosen $feed
      set chosen_error $error
    }
    [$near findITerm A] disconnect
  }
  lassign [[$chosen getFirstOutput] getAvgXY] found feed_x feed_y
  ::place_centred $near $feed_x $feed_y
  [$near findITerm A] connect $chosen
  puts [format "SRAM clock %s: fed from %s, %.1f ps from the targets" $name [$chosen getName] $chosen_error]
  incr index
}
detailed_placement

# REPAIR
# Port budgets count from the mean clock arrival at the registers, which exists only now and moves a little with
# the SRAM feeds, so the SDC is read again before repair. The register nearest the mean is chosen on the
# parasitics of the legal placement, because one chosen on stale wires was 24 ps late at SS and made repair put
# delay cells on the request inputs.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

repair_timing_helper
source [file join [file dirname [info script]] spare_reach.tcl]
detailed_placement
check_placement -verbose
global_connect

set ::summary_stage 4_1_cts
source [file join [file dirname [info script]] reports.tcl]
