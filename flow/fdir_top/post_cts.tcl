set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# NAMES
# Verilog keeps instances and nets in one name space, so a net that bears an instance's name makes the written
# netlist illegal (Icarus: "has already been declared in this scope"). The top's placement hook gives its broadcast
# repeaters and their output nets one name (broadcast_TREE_COLUMN, 248 of them on top-r13); those nets take the
# suffix _net here, so that every netlist written from this stage on reads in a simulator.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && [$block findNet "${name}_net"] eq "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Names: $renamed nets that bore an instance's name renamed."

# TRUNK
# The designed trunk (flow/fdir_top/trunk.tcl) replaces the register tree's upper levels. It balances the port
# registers by its build, so the port-twig passes below are skipped with it: on top-r29 they fed a twig of 120
# registers, one of them a port register, from a net 50 ps earlier. Its taps are balanced after the early launch.
source [file join [file dirname [info script]] far_sinks.tcl]
set ::trunk_built [expr {[info exists ::env(TOP_TRUNK)] && $::env(TOP_TRUNK)}]
if {$::trunk_built} {
  source [file join [file dirname [info script]] trunk.tcl]
  ::build_trunk $block
  detailed_placement
  estimate_parasitics -placement
}

# STRAY LEAVES
# The tree builder can hang a leaf buffer on a branch far away, and clock net repair then strings repeaters
# (wire*) along the wire. On top-r12 the leaf of 17 side-band registers at the west end (x = 11 um) hung on a branch
# buffer at x = 548 um through four repeaters, and those registers were clocked 218 ps after the mean at SS, which
# left their input paths 88 ps short of hold at FF. On the trial after top-r15 three leaves of S1 registers at
# x = 16 to 47 um hung on a branch at x = 552 um through four repeaters of which the first also fed ten other
# loads, and the 25 port registers under them were clocked 228 ps after the mean. A leaf buffer is stray when the
# way up from it to the first branch buffer, through single-load buffers and clock net repeaters, spans more than
# 200 um. It is fed instead from the input net of the nearest leaf buffer under the same clock port and clock gate
# whose input comes straight from a branch, and the repeaters left without a load are removed.
proc ::gate_above {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] ""]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list "" [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return {"" ""}
}

# The buffers on the way up from a leaf buffer, nearest first, up to the first branch buffer
proc ::leaf_chain {leaf} {
  set chain {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[llength [$net getITerms]] != 2 && ![string match wire* [$inst getName]]} break
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    lappend chain $inst
    set net [$input getNet]
  }
  set driver [$net getFirstOutput]
  return [list $chain [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]]
}

proc ::distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
  }
}
set strays {}
set straight {}
dict for {name leaf} $leaf_buffers {
  lassign [::leaf_chain $leaf] chain branch
  set domain [::gate_above [[$leaf findITerm A] getNet]]
  if {![llength $chain]} {
    dict lappend straight $domain $leaf
  } elseif {$branch ne "NULL" && [::distance $branch $leaf] > 200000} {
    lappend strays [list $leaf [lmap inst $chain { $inst getName }] $branch $domain]
  }
}
set removed 0
foreach stray $strays {
  lassign $stray leaf chain branch domain
  set nearest ""
  if {[dict exists $straight $domain]} {
    foreach candidate [dict get $straight $domain] {
      if {$nearest eq "" || [::distance $candidate $leaf] < [::distance $nearest $leaf]} {
        set nearest $candidate
      }
    }
  }
  if {$nearest eq ""} {
    puts "Stray leaf [$leaf getName]: no leaf buffer of its clock to feed it from, left as it is"
    continue
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect [[$nearest findITerm A] getNet]
  puts [format "Stray leaf %s: %d buffers up to %s (%.0f um away), fed beside %s (%.0f um away)" \
    [$leaf getName] [llength $chain] [$branch getName] [expr {[::distance $branch $leaf] / 1000.0}] \
    [$nearest getName] [expr {[::distance $nearest $leaf] / 1000.0}]]
}
# Repeaters that no longer drive anything go, from the leaves upwards. A stray may share its chain with another,
# so the chains are walked after every stray is fed again.
foreach stray $strays {
  foreach name [lindex $stray 1] {
    set state [::remove_unloaded $block $name]
    if {$state eq "loaded"} break
    if {$state eq "removed"} {
      incr removed
    }
  }
}
if {[llength $strays]} {
  puts "Stray leaves: [llength $strays] fed again, $removed buffers without a load removed."
  estimate_parasitics -placement
}

# FAR SINKS
::rehang_far_sinks $block
estimate_parasitics -placement

# WIDE LEAVES (with the designed trunk, when LEAF_SPAN is set; flow/fdir_top/trunk.tcl)
if {$::trunk_built && $::env(LEAF_SPAN) > 0} {
  ::split_wide_leaves $block
  detailed_placement
  estimate_parasitics -placement
}

# PORT REGISTERS
# Port budgets count from the mean clock arrival, so the registers on port paths must arrive within 30 ps of the
# mean of their clock. The tree builder left the tuple registers at the west end up to 53 ps late at SS (top-r07).
set ignored [get_ports {scan_enable scan_mode core_rst_n ring_rst_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $ignored $port] < 0} {
    lappend inputs $port
  }
}
set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]

proc ::clock_of {pin} {
  return [get_name [lindex [get_property $pin clocks] 0]]
}

proc ::mean_arrivals {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]]
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [get_pins "[$inst getName]/CLK"]
    dict lappend registers [::clock_of $pin] $pin
  }
}

set leaves {}
foreach cell $port_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] [get_pins -of_objects $cell -filter "name == CLK"]
}

# Leaf buffers are moved together with their siblings: each twig, the buffer that drives the leaf buffers of port
# registers, is fed again from the net on its own path from the root that brings its port registers nearest the
# mean at SS and at FF alike. A twig stays where it is unless that gains at least 5 ps.
proc ::port_twigs {block leaves} {
  set twigs {}
  dict for {leaf pins} $leaves {
    set driver [[$block findNet $leaf] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set twig_driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    if {$twig_driver eq "NULL" || [[$twig_driver getInst] findITerm A] eq "NULL"} continue
    dict lappend twigs [[$twig_driver getInst] getName] {*}$pins
  }
  return $twigs
}
set twigs [expr {$::trunk_built ? {} : [::port_twigs $block $leaves]}]

# FAR LEAVES
# A twig that drives leaf buffers in two places far apart loads one long wire: on top-r13 the twig of the S1 bank
# at x = 113 um also drove eleven leaf buffers at the west edge, 100 um away, whose inputs then had 220 ps of slew
# at SS, and their registers were clocked 43 ps after the nearer ones. Where the leaves of a twig of port registers
# lie more than 60 um from it, they get a twig of their own, a copy of the first, fed from the same net and placed
# part-way between them and the first twig, at the point of a few on that segment that brings the twig's port
# registers nearest the mean at SS and FF. It stays only where that gains at least 5 ps.
proc ::pins_error {pins target_late target_early} {
  set worst 0.0
  foreach pin $pins {
    set late [expr {[get_property $pin arrival_max_rise] - $target_late}]
    set early [expr {[get_property $pin arrival_min_rise] - $target_early}]
    set worst [expr {max($worst, abs($late), abs($early))}]
  }
  return $worst
}

proc ::far_leaves {twig} {
  lassign [$twig getLocation] tx ty
  set far {}
  foreach iterm [[[$twig findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] findITerm Y] eq "NULL"} continue
    lassign [[$iterm getInst] getLocation] lx ly
    if {abs($lx - $tx) + abs($ly - $ty) > 60000} {
      lappend far $iterm
    }
  }
  return $far
}

# Twigs that share an input net load each other, so a copy is judged by the port registers of all of them, the twig
# with the worst registers first.
set groups {}
dict for {twig pins} $twigs {
  dict lappend groups [[[$block findInst $twig] findITerm A] getNet] $twig
}
set split 0
dict for {feed members} $groups {
  set group_pins {}
  set order {}
  set clock ""
  foreach twig $members {
    set pins [dict get $twigs $twig]
    lappend group_pins {*}$pins
    set clock [::clock_of [lindex $pins 0]]
  }
  lassign [::mean_arrivals [dict get $registers $clock]] target_late target_early
  foreach twig $members {
    lappend order [list [::pins_error [dict get $twigs $twig] $target_late $target_early] $twig]
  }
  foreach entry [lsort -real -decreasing -index 0 $order] {
    set twig [lindex $entry 1]
    set buffer [$block findInst $twig]
    set far [::far_leaves $buffer]
    if {[llength $far] < 2} continue
    set before [::pins_error $group_pins $target_late $target_early]
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] lx ly
      incr sum_x $lx
      incr sum_y $ly
    }
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]
    lassign [$buffer getLocation] tx ty
    lassign [::new_clock_buffer $block [$buffer getMaster] far [[$buffer findITerm A] getNet]] copy net
    set name [$copy getName]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setPlacementStatus PLACED
    set best ""
    foreach share {0.2 0.35 0.5 0.65 0.8} {
      set x [expr {int($cx + $share * ($tx - $cx))}]
      set y [expr {int($cy + $share * ($ty - $cy))}]
      $copy setLocation $x $y
      estimate_parasitics -placement
      set error [::pins_error $group_pins $target_late $target_early]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $x $y]
      }
    }
    lassign $best error x y
    if {$error < $before - 5.0} {
      $copy setLocation $x $y
      estimate_parasitics -placement
      incr split
      puts [format "Far leaves of %s: %d leaf buffers moved to %s at (%.1f, %.1f) um; port registers on %s within %.1f ps of the mean of %s (%.1f before)" \
        $twig [llength $far] $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$feed getName] $error $clock $before]
    } else {
      foreach iterm $far {
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      puts [format "Far leaves of %s: %d leaf buffers left, a twig of their own gains too little (%.1f ps against %.1f)" \
        $twig [llength $far] $error $before]
    }
  }
}
set twigs [expr {$::trunk_built ? {} : [::port_twigs $block $leaves]}]

proc ::twig_error {pins target_late target_early} {
  lassign [::mean_arrivals $pins] late early
  return [list [expr {max(abs($late - $target_late), abs($early - $target_early))}] [expr {$late - $target_late}] \
    [expr {$early - $target_early}]]
}

# Whether every buffer under a clock buffer drives no other clock buffer that drives a load
proc ::drives_leaves_only {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set below [[$load getInst] findITerm Y]
      if {$below ne "NULL" && [$below getNet] ne "NULL" && [llength [[$below getNet] getITerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

set moved 0
dict for {twig pins} $twigs {
  set clock [::clock_of [lindex $pins 0]]
  lassign [::mean_arrivals [dict get $registers $clock]] target_late target_early
  set buffer [$block findInst $twig]
  set input [$buffer findITerm A]

  # Feeds: the twig's own input net and the three nets above it on the way to the clock root.
  set feeds {}
  set net [$input getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength $feeds] < 4} {
    lappend feeds $net
    set upstream [$net getFirstOutput]
    if {$upstream eq "NULL"} break
    set upstream_input [[$upstream getInst] findITerm A]
    if {$upstream_input eq "NULL"} break
    set net [$upstream_input getNet]
  }

  set original [lindex $feeds 0]
  lassign [::twig_error $pins $target_late $target_early] chosen_error chosen_late chosen_early
  set chosen $original
  foreach feed [lrange $feeds 1 end] {
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    lassign [::twig_error $pins $target_late $target_early] error late early
    set slew [get_property [get_pins $twig/A] slew_max_rise]
    if {$slew <= 60.0 && $error < $chosen_error - 5.0} {
      lassign [list $feed $error $late $early] chosen chosen_error chosen_late chosen_early
    }
  }
  $input disconnect
  $input connect $chosen
  estimate_parasitics -placement
  if {$chosen ne $original} {
    incr moved
  }
  # A twig whose port registers still arrive early gets up to three copies of itself in series in front of it,
  # beside it, as many as bring them nearest the mean, and only where that gains at least 5 ps. Feeding from higher
  # up can only make a twig earlier: on top-r17 the result registers at the east end (S14) arrived 53.7 to 65.3 ps
  # before the mean at SS after routing, which also took that much from the revision-B margin on their paths.
  # The copies go only in front of a twig whose loads are all leaf buffers, so that they delay no other twig.
  if {$chosen_late < -10.0 && $chosen_early < -5.0 && [::drives_leaves_only $buffer]} {
    lassign [$buffer getLocation] tx ty
    set chain {}
    set best [list $chosen_error 0]
    for {set count 1} {$count <= 3} {incr count} {
      lassign [::new_clock_buffer $block [$buffer getMaster] port_delay [$input getNet]] delay net
      $input disconnect
      $input connect $net
      $delay setLocation $tx $ty
      $delay setPlacementStatus PLACED
      lappend chain $delay
      estimate_parasitics -placement
      lassign [::twig_error $pins $target_late $target_early] error late early
      if {$error < [lindex $best 0] - 5.0} {
        set best [list $error $count $late $early]
      }
    }
    # Back to the best count: the last copies go, nearest the twig first.
    while {[llength $chain] > [lindex $best 1]} {
      set delay [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set feed [[$delay findITerm A] getNet]
      set net [[$delay findITerm Y] getNet]
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      $input connect $feed
    }
    estimate_parasitics -placement
    if {[lindex $best 1] > 0} {
      lassign $best chosen_error count chosen_late chosen_early
      puts [format "Port registers under %s: %d delay copies in front of it" $twig $count]
    }
  }
  puts [format "Port registers under %s (%d): fed from %s, %+.1f ps at SS and %+.1f ps at FF from the mean of %s" \
    $twig [llength $pins] [$chosen getName] $chosen_late $chosen_early $clock]
}
estimate_parasitics -placement
puts "Port registers: $moved of [dict size $twigs] twigs fed again."

# CORE RESET
source [file join [file dirname [info script]] early_launch.tcl]
::early_launch $block [list {u_core_reset_sync.second_stage$_DFF_P_}] $::env(RESET_EARLY_PS)
if {$::trunk_built} {
  ::balance_taps $block
  ::trim_latency $block
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
