set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# STRAY LEAVES
# The tree builder can hang a leaf buffer on a branch far away, and clock net repair then strings repeaters along
# the wire. On top-r12 the leaf of 17 side-band registers at the west end (x = 11 um) hung on a branch buffer at
# x = 548 um through four repeaters, and those registers were clocked 218 ps after the mean at SS, which left their
# input paths 88 ps short of hold at FF. A leaf buffer whose input comes through a chain of single-load buffers from
# a branch more than 200 um away is fed instead from the input net of the nearest leaf buffer under the same clock
# port and clock gate whose input comes straight from a branch, and the chain is removed.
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

proc ::leaf_chain {leaf} {
  set chain {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    lappend chain [$driver getInst]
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
    lappend strays [list $leaf $chain $branch $domain]
  }
}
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
  foreach inst $chain {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts [format "Stray leaf %s: %d repeaters from %s (%.0f um away) removed, fed beside %s (%.0f um away)" \
    [$leaf getName] [llength $chain] [$branch getName] [expr {[::distance $branch $leaf] / 1000.0}] \
    [$nearest getName] [expr {[::distance $nearest $leaf] / 1000.0}]]
}
if {[llength $strays]} {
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
set twigs {}
dict for {leaf pins} $leaves {
  set driver [[$block findNet $leaf] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
  set twig_driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  if {$twig_driver eq "NULL" || [[$twig_driver getInst] findITerm A] eq "NULL"} continue
  dict lappend twigs [[$twig_driver getInst] getName] {*}$pins
}

proc ::twig_error {pins target_late target_early} {
  lassign [::mean_arrivals $pins] late early
  return [list [expr {max(abs($late - $target_late), abs($early - $target_early))}] [expr {$late - $target_late}] \
    [expr {$early - $target_early}]]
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
  if {$chosen ne $original} {
    incr moved
  }
  puts [format "Port registers under %s (%d): fed from %s, %+.1f ps at SS and %+.1f ps at FF from the mean of %s" \
    $twig [llength $pins] [$chosen getName] $chosen_late $chosen_early $clock]
}
estimate_parasitics -placement
puts "Port registers: $moved of [dict size $twigs] twigs fed again."

source [file join [file dirname [info script]] .. common post_cts.tcl]
