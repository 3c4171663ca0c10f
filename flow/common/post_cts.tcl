set block [ord::get_db_block]

# The platform's *xp* pattern bars the HB delay cells too. The clock balancing and hold repair below use them,
# because a plain BUFx2 gives only about 17 ps at FF.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# GATED BRANCHES
# The tree builder hangs each clock gate near the root and builds its branch apart, so at FF the gated registers
# arrived about 75 ps before the ungated ones, more than hold repair could take up. Delay cells go in front of
# each gate until its registers arrive within 10 ps of the ungated registers of the same clock port.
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

proc ::mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set branches {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend branches [::clock_branch [$inst findITerm CLK]] "[$inst getName]/CLK"
  }
}
estimate_parasitics -placement
set delays 0
dict for {branch pins} $branches {
  lassign $branch port gate
  if {$gate eq "" || ![dict exists $branches [list $port ""]]} continue
  set ungated [::mean_arrival [dict get $branches [list $port ""]]]
  for {set step 0} {$step < 8} {incr step} {
    set gap [expr {$ungated - [::mean_arrival $pins]}]
    if {$gap < 10.0} break
    set cell [expr {$gap > 40.0 ? "HB4xp67" : "HB2xp67"}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_$::env(CLOCK_DELAY_VT)] 0] \
      -load_pins [get_pins "$gate/CLK"] -buffer_name "clock_gate_delay_$delays"
    incr delays
    estimate_parasitics -placement
  }
  puts [format "Clock gate %s: %d delay cells, %.1f ps before the ungated mean of %s at FF" $gate $step \
    [expr {$ungated - [::mean_arrival $pins]}] $port]
}

# SRAM CLOCKS
# Each SRAM gets a buffer of its own at its clock pin. The buffer is fed from the net, on the path from the port
# to the register nearest the pin, that brings the SRAM clock closest to SRAM_CLOCK_EARLY_PS before the mean
# arrival of the ungated registers of its clock at FF. Hung straight on a register leaf, the long wire made the SRAMs about 110 ps late and
# cost thousands of hold buffers on their inputs, which need 50 ps of hold. Slightly early clocks also help the
# read paths, which are the slice's longest.
estimate_parasitics -placement

proc ::clock_feeds {net} {
  set feeds {}
  while {$net ne "NULL"} {
    lappend feeds $net
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [lrange $feeds 1 end]
}

set index 0
foreach {name registers} $::sram_clocks {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  foreach register $registers {
    set register_inst [$block findInst $register]
    if {$register_inst eq "NULL"} continue
    lassign [[$register_inst findITerm CLK] getAvgXY] found rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register_inst
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] "sram_clock_buffer_$index"]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  set port [lindex [::clock_branch [$best findITerm CLK]] 0]
  set target [expr {[::mean_arrival [dict get $branches [list $port ""]]] - $::env(SRAM_CLOCK_EARLY_PS)}]
  set chosen ""
  foreach feed [::clock_feeds [[$best findITerm CLK] getNet]] {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins "[$inst getName]/clk"] arrival_min_rise] - $target)}]
    if {$chosen eq "" || $error < $chosen_error} {
      set chosen $feed
      set chosen_error $error
    }
  }
  [$buffer findITerm A] connect $chosen
  puts [format "SRAM clock %s: fed from %s, %.1f ps from the target" $name [$chosen getName] $chosen_error]
  incr index
}
detailed_placement

# REPAIR
# Port budgets count from the mean clock arrival at the port registers, which exists only now, so the SDC is
# read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

set ::summary_stage 4_1_cts
source [file join [file dirname [info script]] reports.tcl]
