# DESIGNED TRUNK OF THE REGISTER TREE
# The tree builder's H-tree splits its region in x and y by turns. On the spine, 917 um wide and 60 um high, its y
# splits move almost nothing, so its last level ends on 16 points with regions about 115 um wide, and each of those
# nets fed up to 25 leaf buffers over up to 223 um (top-r25, the release run's top, at its clock-tree stage, wires
# estimated at SS): up to 494 ps of slew at the leaf buffers' inputs and 150 ps of spread among the leaves of one
# net, which the later passes could only patch. The register tree's upper levels are therefore replaced here by a
# trunk along the spine: from the tree's root buffer, a binary tree in x only, with edges of equal length at each
# level (repeaters at most TRUNK_REPEAT um apart, the same number on every edge of a level), down to 2^TRUNK_LEVELS
# taps evenly spaced along the spine. Each tap feeds its slot's leaf buffers through twig buffers of at most
# TRUNK_GROUP leaves each, so that every leaf is the same number of buffers from the root and no trunk net spans
# more than one edge.
# The leaf clusters of the tree builder (at most 20 registers within 40 um) stay as they are.
#
# Inputs: TRUNK_ROOT (the root buffer of the register tree), TRUNK_LEVELS, TRUNK_REPEAT (um), TRUNK_GROUP,
# TRUNK_BALANCE (ps). ::mean_late and ::new_clock_buffer come from far_sinks.tcl, sourced first.

proc ::trunk_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# A dummy load: an inverter or buffer whose output drives nothing
proc ::trunk_is_dummy {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$inst findITerm A] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] <= 1}]
}

proc ::trunk_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The tree below the root: nets whose loads are only buffers (or dummy loads) are the tree's upper levels, and the
# buffer that drives the first net with any other load is a leaf driver.
proc ::trunk_walk {root} {
  set internal {}
  set dummies {}
  set leaves {}
  set sinks {}
  set queue [list [[$root findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads [::trunk_loads $net]
    set others {}
    set buffers 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[::trunk_is_buffer $inst]} {
        incr buffers
      } elseif {![::trunk_is_dummy $inst]} {
        lappend others $iterm
      }
    }
    # A net of buffers with one or two other sinks is still an upper level: those sinks go to the nearest leaf.
    set upper [expr {[llength $others] == 0 || ($buffers >= 2 && [llength $others] <= 2)}]
    if {!$upper} {
      lappend leaves [[$net getFirstOutput] getInst]
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {$driver ne $root} {
      lappend internal $driver
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[lsearch -exact $others $iterm] >= 0} {
        lappend sinks $iterm
      } elseif {[::trunk_is_dummy $inst]} {
        lappend dummies $inst
      } else {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $internal $dummies $leaves $sinks]
}

proc ::trunk_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::trunk_buffer {block master name input_net x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# One edge of the trunk: repeaters evenly spaced from the parent towards the child, then the child's node buffer.
proc ::trunk_edge {block master name input_net from_x to_x y repeat} {
  set length [expr {abs($to_x - $from_x)}]
  set count [expr {max(0, int(ceil($length / double($repeat))) - 1)}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$from_x + $i * ($to_x - $from_x) / double($count + 1)}]
    set net [::trunk_buffer $block $master "${name}_r$i" $net $x $y]
  }
  return [list [::trunk_buffer $block $master $name $net $to_x $y] $count]
}

proc ::build_trunk {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set root [$block findInst $::env(TRUNK_ROOT)]
  if {$root eq "NULL"} {
    utl::error FLW 331 "Trunk: no root buffer $::env(TRUNK_ROOT)."
  }
  set levels $::env(TRUNK_LEVELS)
  set repeat [expr {$::env(TRUNK_REPEAT) * $dbu}]
  set group $::env(TRUNK_GROUP)
  set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set twig_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

  lassign [::trunk_walk $root] internal dummies leaves sinks
  # The leaves' mean arrival before the rebuild, to which the trunk's latency is brought back (::trim_latency).
  estimate_parasitics -placement
  set ::trunk_leaf_names [lmap inst $leaves { $inst getName }]
  set ::trunk_leaf_mean [::mean_late [::trunk_leaf_pins $block]]
  foreach iterm $sinks {
    $iterm disconnect
  }
  if {![llength $leaves]} {
    utl::error FLW 332 "Trunk: no leaf buffer under $::env(TRUNK_ROOT)."
  }
  foreach inst $leaves {
    [$inst findITerm A] disconnect
  }
  foreach inst [concat $dummies $internal] {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
  }

  # The trunk is symmetric about the root, wide enough for the farthest leaf on either side.
  lassign [::trunk_center $root] xc yc
  set half 0
  foreach inst $leaves {
    lassign [::trunk_center $inst] x y
    set half [expr {max($half, abs($x - $xc))}]
  }
  set width [expr {2.0 * $half + 2 * $dbu}]
  set taps [expr {1 << $levels}]
  set slot [expr {$width / $taps}]
  set left [expr {$xc - $width / 2.0}]

  # Nodes level by level: each drives two edges of equal length.
  set nodes [list [list [[$root findITerm Y] getNet] $xc]]
  set repeaters {}
  for {set level 1} {$level <= $levels} {incr level} {
    set offset [expr {$width / double(1 << ($level + 1))}]
    set next {}
    set index 0
    foreach node $nodes {
      lassign $node net x
      foreach side {-1 1} {
        lassign [::trunk_edge $block $trunk_master "trunk_${level}_$index" $net $x [expr {$x + $side * $offset}] \
          $yc $repeat] child count
        lappend next [list $child [expr {$x + $side * $offset}]]
        incr index
      }
    }
    lappend repeaters $count
    set nodes $next
  }

  # Leaves to their slot's tap, through twigs of at most TRUNK_GROUP leaves, grouped along x.
  set slots [dict create]
  foreach inst $leaves {
    lassign [::trunk_center $inst] x y
    set k [expr {min($taps - 1, max(0, int(floor(($x - $left) / $slot))))}]
    dict lappend slots $k [list $x $y $inst]
  }
  set twigs 0
  set most 0
  for {set k 0} {$k < $taps} {incr k} {
    set tap_net [lindex $nodes $k 0]
    if {![dict exists $slots $k]} {
      continue
    }
    set members [lsort -real -index 0 [dict get $slots $k]]
    set count [llength $members]
    set groups [expr {int(ceil($count / double($group)))}]
    set most [expr {max($most, $groups)}]
    for {set g 0} {$g < $groups} {incr g} {
      set chunk [lrange $members [expr {$g * $count / $groups}] [expr {($g + 1) * $count / $groups - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $chunk {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      set twig_net [::trunk_buffer $block $twig_master "trunk_twig_${k}_$g" $tap_net \
        [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]]
      foreach member $chunk {
        [[lindex $member 2] findITerm A] connect $twig_net
      }
      incr twigs
    }
  }

  # Sinks that hung on the upper levels go to the nearest leaf buffer's net.
  foreach iterm $sinks {
    lassign [::trunk_center [$iterm getInst]] sx sy
    set nearest ""
    foreach inst $leaves {
      lassign [::trunk_center $inst] x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
      }
    }
    $iterm connect [[[lindex $nearest 1] findITerm Y] getNet]
  }

  # Taps without leaves, and the nodes and repeaters above them that then drive nothing, go.
  set pruned 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match trunk_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] > 1} continue
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr pruned
      set again 1
    }
  }
  utl::info FLW 333 [format "Trunk: %d upper buffers and %d dummy loads of the tree removed, %d sinks on them moved to a leaf; %d leaf buffers on %d taps\
    %.1f um apart through %d twigs (at most %d on a tap); repeaters per edge by level: %s; %d unloaded trunk buffers\
    removed." [llength $internal] [llength $dummies] [llength $sinks] [llength $leaves] $taps [expr {$slot / $dbu}] $twigs $most \
    [join $repeaters /] $pruned]
}

# The input pins of the twig buffers under a tap
proc ::tap_twig_pins {tap} {
  set pins {}
  foreach iterm [::trunk_loads [[$tap findITerm Y] getNet]] {
    lappend pins [get_pins "[[$iterm getInst] getName]/A"]
  }
  return $pins
}

# TAPS BALANCED
# The taps differ in load (one to five twigs, the most where the west end's banks are dense), and the core reset's
# early launch loads a net of the west half: on top-r26's clock-tree database the west half's twigs were clocked
# 20.7 ps after the east half's (791.4 against 770.7 ps at SS, estimated). Once the other clock passes are done, a
# tap whose twigs are clocked more than TRUNK_BALANCE ps before the latest tap's gets copies of its tap buffer in
# series in front of it, beside it, as many as bring it nearest the latest.
proc ::balance_taps {block} {
  set levels $::env(TRUNK_LEVELS)
  set taps [expr {1 << $levels}]
  set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  estimate_parasitics -placement
  set arrivals {}
  for {set k 0} {$k < $taps} {incr k} {
    set tap [$block findInst "trunk_${levels}_$k"]
    if {$tap eq "NULL"} continue
    set pins [::tap_twig_pins $tap]
    dict set arrivals $k $pins
  }
  set latest -1e30
  dict for {k pins} $arrivals {
    set latest [expr {max($latest, [::mean_late $pins])}]
  }
  set copies 0
  dict for {k pins} $arrivals {
    set tap [$block findInst "trunk_${levels}_$k"]
    set input [$tap findITerm A]
    set error [expr {$latest - [::mean_late $pins]}]
    lassign [::trunk_center $tap] x y
    set count 0
    while {$error > $::env(TRUNK_BALANCE) && $count < 4} {
      set feed [$input getNet]
      set net [::trunk_buffer $block $trunk_master "[$tap getName]_d$count" $feed $x $y]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set next [expr {$latest - [::mean_late $pins]}]
      if {abs($next) >= $error} {
        # The copy overshoots more than the tap was early: taken out again.
        set copy [$block findInst "[$tap getName]_d$count"]
        $input disconnect
        [$copy findITerm A] disconnect
        [$copy findITerm Y] disconnect
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
        $input connect $feed
        estimate_parasitics -placement
        break
      }
      set error $next
      incr count
      incr copies
    }
  }

  utl::info FLW 334 [format "Trunk: %d tap copies balance the taps, twigs clocked %.1f to %.1f ps at SS." $copies \
    [::trunk_earliest $arrivals] $latest]
}

# The input pins of the tree builder's leaf buffers that are still there (the far-register pass removes a leaf that
# it leaves without a register)
proc ::trunk_leaf_pins {block} {
  set pins {}
  foreach name $::trunk_leaf_names {
    if {[$block findInst $name] ne "NULL"} {
      lappend pins [get_pins "$name/A"]
    }
  }
  return $pins
}

proc ::trunk_earliest {arrivals} {
  set earliest 1e30
  dict for {k pins} $arrivals {
    set earliest [expr {min($earliest, [::mean_late $pins])}]
  }
  return $earliest
}

# LATENCY KEPT
# The tree builder balanced its register tree against the slices' clock pins through a chain of delay buffers
# (delaybuf_*) above the register tree's root; the slices' registers and the top's see the same edge when the
# top's leaves keep their mean arrival. The balanced trunk comes out later than the tree that it replaces (top-r31:
# the registers under it 881.9 ps on average at SS against 856.9 ps on top-r26, estimated, and hold at global route
# started at -67.8 ps against -46.8 ps), so delay buffers of that chain are taken out, one at a time from the root's
# side, as long as that brings the leaves' mean arrival nearer to what it was before the rebuild.
# The delay chain's last buffer above the root: the first delay buffer on the way up (delaybuf_* from the tree
# builder, trunk_delay_* from ::balance_routed) that drives a single load, or "" when there is none.
proc ::chain_victim {root} {
  set net [[$root findITerm A] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {([string match delaybuf_* [$inst getName]] || [string match trunk_delay_* [$inst getName]]) && \
      [llength [::trunk_loads [[$inst findITerm Y] getNet]]] == 1} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc ::trim_latency {block} {
  set root [$block findInst $::env(TRUNK_ROOT)]
  estimate_parasitics -placement
  set error [expr {[::mean_late [::trunk_leaf_pins $block]] - $::trunk_leaf_mean}]
  set before $error
  set removed 0
  while {$error > 0} {
    set victim [::chain_victim $root]
    if {$victim eq ""} break
    set input_net [[$victim findITerm A] getNet]
    set output_net [[$victim findITerm Y] getNet]
    set load [lindex [::trunk_loads $output_net] 0]
    $load disconnect
    $load connect $input_net
    estimate_parasitics -placement
    set next [expr {[::mean_late [::trunk_leaf_pins $block]] - $::trunk_leaf_mean}]
    if {abs($next) >= abs($error)} {
      $load disconnect
      $load connect $output_net
      estimate_parasitics -placement
      break
    }
    foreach iterm [$victim getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $victim
    odb::dbNet_destroy $output_net
    set error $next
    incr removed
  }
  utl::info FLW 335 [format "Trunk: %d delay buffers above the root removed; the leaves' mean arrival at SS %+.1f ps\
    from the tree builder's (%+.1f ps before)." $removed $error $before]
}

# BALANCE ON THE GLOBAL ROUTE
# The clock-tree stage balances the trunk on wires estimated from the placement, all at the leaves' calibrated
# values (flow/fdir_top/set_rc.tcl), but the trunk's nets are routed on M5 to M7 (flow/fdir_top/pre_global_route.tcl)
# and around the crowded west banks. On top-r33's global route the taps' twigs were clocked 654 to 771 ps at SS
# where the estimate had them within 20 ps, and the trunk's registers 30 ps after the mean of the core clock's other
# registers (the gated branches, which the tree builder balanced against the slices' clock pins). Before the flow's
# own global route, the trunk is therefore routed once, timed on that route, and corrected: each tap gets as many
# copies of its buffer in front as bring its twigs nearest the latest tap's (a tap's copies are counted off first),
# and the delay chain above the trunk's root loses or gains delay buffers, as many as bring the mean of the trunk's
# registers nearest the mean of the core clock's other registers. The flow's global route then routes it all again.

# The copies of a tap's buffer in front of it, from the feed's side.
proc ::tap_copies {tap} {
  set copies {}
  set inst $tap
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "[$tap getName]_d*" [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set copies [linsert $copies 0 $inst]
  }
  return $copies
}

# The core clock's register clock pins, split by whether the trunk's root drives them, without the registers
# launched early on purpose (a chain below the root).
proc ::core_register_pins {block} {
  set trunk {}
  set other {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} continue
    set net [$iterm getNet]
    set side none
    set early 0
    for {set depth 0} {$depth < 40} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set side [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk" ? "other" : "ring"}]
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set side none
        break
      }
      set up [$driver getInst]
      if {[$up getName] eq $::env(TRUNK_ROOT)} {
        set side trunk
        break
      }
      if {[string match early_chain_* [$up getName]] || [string match clkbuf_early_* [$up getName]]} {
        set early 1
      }
      set input [$up findITerm A]
      if {$input eq "NULL"} {
        set input [$up findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set side none
        break
      }
      set net [$input getNet]
    }
    if {$early} continue
    if {$side eq "trunk"} {
      lappend trunk $pin
    } elseif {$side eq "other"} {
      lappend other $pin
    }
  }
  return [list $trunk $other]
}

# A buffer that drives a single load goes, and its load is fed from the buffer's input net.
proc ::bypass_buffer {inst} {
  set feed [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set load [lindex [::trunk_loads $output] 0]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $feed
}

# GATED BRANCHES ON THE GLOBAL ROUTE
# The tree builder balances each clock gate's branch against its own register tree, which the trunk then replaces,
# so the gated branches keep whatever offset the builder's delay chains gave them. On top-r38's first clock-tree
# database the engine's branches came out 54 to 88 ps (FF, estimated) after the trunk's registers and the status
# branch 8 ps before them, and hold repair at global route inserted buffers by the thousand without closing
# (u_engine.target[6] stuck at -43.8 ps). Each branch is therefore brought to the mean of the core clock's registers
# outside the trunk, which the trunk is then balanced against as before: a delay
# buffer above the gates (delaybuf_* from the tree builder, gate_delay_* from here) that drives a single load goes
# where every branch below it is late by more than one buffer's delay and none would end early by more than half of
# one, latest first; a branch still early by more than half a buffer's delay gets copies of the chain's buffer in
# front of its gate.
proc ::register_ancestors {iterm stop} {
  set ancestors {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] eq $stop} {
      return ""
    }
    lappend ancestors $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $ancestors
}

# Whether every clock sink below a buffer lies behind one of the given gates.
proc ::feeds_gates_only {inst gates} {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [::trunk_loads $net] {
    set load [$iterm getInst]
    if {[string match ICG* [[$load getMaster] getName]]} {
      if {![dict exists $gates [$load getName]]} {
        return 0
      }
    } elseif {[::trunk_is_buffer $load] || [::trunk_is_dummy $load]} {
      if {![::trunk_is_dummy $load] && ![::feeds_gates_only $load $gates]} {
        return 0
      }
    } else {
      return 0
    }
  }
  return 1
}

proc ::align_gated_branches {block target step master} {
  set tolerance [expr {$step / 2.0}]
  # Each gated register: its gate, its error against the target and the delay buffers above it.
  set errors {}
  set gates {}
  set above {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name] && ![string match SDF* $name]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq "" || [get_name [lindex [get_property $pin clocks] 0]] ne "core_clk"} continue
    set ancestors [::register_ancestors $iterm $::env(TRUNK_ROOT)]
    set gate ""
    set chain {}
    foreach up $ancestors {
      if {$gate eq "" && [string match ICG* [[$up getMaster] getName]]} {
        set gate [$up getName]
      }
      set up_name [$up getName]
      if {$gate ne "" && ([string match delaybuf_* $up_name] || [string match gate_delay_* $up_name]) && \
        [llength [::trunk_loads [[$up findITerm Y] getNet]]] == 1} {
        lappend chain $up_name
      }
    }
    if {$gate eq ""} continue
    dict lappend errors $gate [expr {[get_property $pin arrival_max_rise] - $target}]
    dict set gates $gate [llength [dict get $errors $gate]]
    foreach up_name $chain {
      dict set above $up_name $gate 1
    }
  }
  set means {}
  dict for {gate list} $errors {
    dict set means $gate [expr {[::tcl::mathop::+ {*}$list] / [llength $list]}]
  }
  dict for {gate mean} $means {
    puts [format "Gated branch %s: %d registers %+.1f ps from the target at SS" $gate [dict get $gates $gate] \
      $mean]
  }

  # Late branches lose delay buffers above their gates.
  set removed 0
  while 1 {
    set best ""
    set best_low -1e30
    dict for {buffer below} $above {
      if {![::feeds_gates_only [$block findInst $buffer] $below]} continue
      set low 1e30
      foreach gate [dict keys $below] {
        set low [expr {min($low, [dict get $means $gate])}]
      }
      if {$low - $step >= -$tolerance && $low > $best_low} {
        set best $buffer
        set best_low $low
      }
    }
    if {$best eq ""} break
    foreach gate [dict keys [dict get $above $best]] {
      dict set means $gate [expr {[dict get $means $gate] - $step}]
    }
    dict unset above $best
    ::bypass_buffer [$block findInst $best]
    incr removed
  }

  # A branch still late moves its gate up the chain above it: the gate's clock pin goes onto the net above the buffer
  # whose input arrives nearest the branch's error earlier, and the buffers left without a load go.
  set moved 0
  dict for {gate mean} $means {
    if {$mean <= $tolerance} continue
    set inst [$block findInst $gate]
    set input [$inst findITerm CLK]
    set now [get_property [get_pins "$gate/CLK"] arrival_max_rise]
    set best ""
    set best_left $mean
    set net [$input getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
      if {[llength [$net getBTerms]]} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![::trunk_is_buffer [$driver getInst]]} break
      set up [$driver getInst]
      set net [[$up findITerm A] getNet]
      set left [expr {$mean - ($now - [get_property [get_pins "[$up getName]/A"] arrival_max_rise])}]
      if {$left < -$tolerance} break
      if {abs($left) < abs($best_left)} {
        set best $net
        set best_left $left
      }
    }
    if {$best eq ""} continue
    set old [$input getNet]
    $input disconnect
    $input connect $best
    while {![llength [::trunk_loads $old]]} {
      set driver [$old getFirstOutput]
      if {$driver eq "NULL"} break
      set up [$driver getInst]
      set above [[$up findITerm A] getNet]
      foreach iterm [$up getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $up
      odb::dbNet_destroy $old
      set old $above
    }
    dict set means $gate $best_left
    incr moved
  }

  # Early branches gain buffers in front of their gates.
  set added 0
  dict for {gate mean} $means {
    set count [expr {int(round(-$mean / $step))}]
    if {$mean >= -$tolerance || $count < 1} continue
    set inst [$block findInst $gate]
    lassign [::trunk_center $inst] x y
    set input [$inst findITerm CLK]
    for {set k 0} {$k < $count} {incr k} {
      set index 0
      while {[$block findInst "gate_delay_$index"] ne "NULL"} {
        incr index
      }
      set net [::trunk_buffer $block $master "gate_delay_$index" [$input getNet] $x $y]
      $input disconnect
      $input connect $net
      incr added
    }
    dict set means $gate [expr {$mean + $count * $step}]
  }
  set low 1e30
  set high -1e30
  set shift 0.0
  dict for {gate mean} $means {
    set low [expr {min($low, $mean)}]
    set high [expr {max($high, $mean)}]
    set list [dict get $errors $gate]
    set shift [expr {$shift + [llength $list] * ($mean - [::tcl::mathop::+ {*}$list] / [llength $list])}]
  }
  utl::info FLW 340 [format "Gated branches on the global route: %d delay buffers of %.1f ps removed above gates, %d\
    gates moved up their chains, %d buffers added in front of gates; the branches now %+.1f to %+.1f ps from the\
    other registers' mean at SS, estimated." $removed $step $moved $added $low $high]
  return $shift
}

proc ::balance_routed {block} {
  set levels $::env(TRUNK_LEVELS)
  set taps [expr {1 << $levels}]
  set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  # As the flow's stage does: without the pin access first, the global router stopped on a signal net (GRT-0183).
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing

  # Taps: arrival of each tap's twigs, its copies, and the delay of one copy.
  set delays {}
  set info [dict create]
  for {set k 0} {$k < $taps} {incr k} {
    set tap [$block findInst "trunk_${levels}_$k"]
    if {$tap eq "NULL"} continue
    set pins [::tap_twig_pins $tap]
    set copies [::tap_copies $tap]
    set arrival [::mean_late $pins]
    if {[llength $copies]} {
      set first [get_property [get_pins "[[lindex $copies 0] getName]/A"] arrival_max_rise]
      set last [get_property [get_pins "[$tap getName]/A"] arrival_max_rise]
      lappend delays [expr {($last - $first) / [llength $copies]}]
    }
    dict set info $k [list $tap $copies $arrival [llength $pins]]
    puts [format "Trunk on the global route: tap %d, %d copies, twigs at %.1f ps, tap input %.1f ps" $k [llength $copies] \
      $arrival [get_property [get_pins "[$tap getName]/A"] arrival_max_rise]]
  }
  set copy_delay [expr {[llength $delays] ? [::tcl::mathop::+ {*}$delays] / [llength $delays] : 20.0}]
  set latest -1e30
  dict for {k entry} $info {
    lassign $entry tap copies arrival
    set latest [expr {max($latest, $arrival - [llength $copies] * $copy_delay)}]
  }
  # Latency: the trunk's registers against the core clock's other registers.
  lassign [::core_register_pins $block] trunk_pins other_pins
  set error [expr {[::mean_late $trunk_pins] - [::mean_late $other_pins]}]
  set root [$block findInst $::env(TRUNK_ROOT)]
  set feed_net [[$root findITerm A] getNet]
  set driver [$feed_net getFirstOutput]
  set chain_master [expr {$driver eq "NULL" ? $trunk_master : [[$driver getInst] getMaster]}]
  set step [expr {$driver eq "NULL" ? $copy_delay : [get_property [get_pins "[$root getName]/A"] arrival_max_rise] - \
    [get_property [get_pins "[[$driver getInst] getName]/A"] arrival_max_rise]}]
  # The balance brings every tap's twigs to the latest tap's arrival without copies, so that the trunk's registers
  # move by the mean change over the taps, weighted by their twigs; that is counted in.
  set moved 0.0
  set weight 0
  dict for {k entry} $info {
    lassign $entry tap copies arrival twigs
    set moved [expr {$moved + $twigs * ($latest - $arrival)}]
    incr weight $twigs
  }
  set error [expr {$error + $moved / $weight}]
  # The gated branches move to the other registers' mean, against which the tree builder balanced the slices' clock
  # pins, and that mean moves by their share.
  if {$::env(GATE_ALIGN)} {
    set shift [::align_gated_branches $block [::mean_late $other_pins] $step $chain_master]
    set error [expr {$error - $shift / [llength $other_pins]}]
  }
  set before_low 1e30
  set before_high -1e30
  set added 0
  set removed 0
  dict for {k entry} $info {
    lassign $entry tap copies arrival
    set before_low [expr {min($before_low, $arrival)}]
    set before_high [expr {max($before_high, $arrival)}]
    set base [expr {$arrival - [llength $copies] * $copy_delay}]
    set want [expr {min(6, max(0, int(round(($latest - $base) / $copy_delay))))}]
    # Surplus copies go from the feed's side.
    while {[llength $copies] > $want} {
      ::bypass_buffer [lindex $copies 0]
      set copies [lrange $copies 1 end]
      incr removed
    }
    lassign [::trunk_center $tap] x y
    set index 0
    while {[llength $copies] < $want} {
      while {[$block findInst "[$tap getName]_d$index"] ne "NULL"} {
        incr index
      }
      set front [expr {[llength $copies] ? [lindex $copies 0] : $tap}]
      set input [$front findITerm A]
      set feed [$input getNet]
      set net [::trunk_buffer $block $trunk_master "[$tap getName]_d$index" $feed $x $y]
      $input disconnect
      $input connect $net
      set copies [linsert $copies 0 [$block findInst "[$tap getName]_d$index"]]
      incr added
    }
  }
  utl::info FLW 336 [format "Trunk on the global route: taps' twigs clocked %.1f to %.1f ps at SS, one copy %.1f ps;\
    %d copies added, %d removed." $before_low $before_high $copy_delay $added $removed]

  set change [expr {int(round($error / $step))}]
  set done 0
  if {$change > 0} {
    # The delay chain's buffers above the root (delaybuf_* from the tree builder, trunk_delay_* from here) that
    # drive only the next stage, removed one at a time from the root's side, as ::trim_latency does.
    while {$done < $change} {
      set victim [::chain_victim $root]
      if {$victim eq ""} break
      ::bypass_buffer $victim
      incr done
    }
  } elseif {$change < 0} {
    lassign [::trunk_center $root] x y
    while {$done < -$change} {
      set input [$root findITerm A]
      set feed [$input getNet]
      set index 0
      while {[$block findInst "trunk_delay_$index"] ne "NULL"} {
        incr index
      }
      set net [::trunk_buffer $block $chain_master "trunk_delay_$index" $feed $x $y]
      $input disconnect
      $input connect $net
      incr done
    }
  }
  utl::info FLW 337 [format "Trunk on the global route: its %d registers %+.1f ps from the mean of the core clock's %d\
    other registers at SS once the taps are balanced; %d delay buffers of %.1f ps %s above the root." \
    [llength $trunk_pins] $error \
    [llength $other_pins] $done $step [expr {$change > 0 ? "removed" : "added"}]]
  detailed_placement
  check_placement
}

# WIDE LEAVES
# The tree builder's leaf clusters are bounded in count but not always in extent: on top-r35 (routed, TT) the 13
# register clock pins over the 60 ps clock slew limit all sat under leaf nets whose registers spanned 61 to 96 um in
# x (u_engine.target_outcome[1] at 75.4 ps, on a gated leaf of five registers over 96 um); on top-r36's clock-tree
# stage this pass split 12 leaf nets, and 1 pin stayed over the limit after routing (78.1 ps at TT, on a leaf that
# also drives a pin other than a register's: two of the tree builder's dummy loads). A leaf net that drives only
# registers and dummy loads, and whose loads span more than LEAF_SPAN um (width plus height), is split along its
# longer side into groups of at most LEAF_GROUP um: the first group keeps the leaf buffer, moved to its centre, and
# each other group gets a copy of it at its own centre, fed from the same net, so every register stays the same
# number of buffers from the root. A dummy load goes with its group, so each copy keeps the load it was balanced for.
proc ::split_wide_leaves {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set limit [expr {$::env(LEAF_SPAN) * $dbu}]
  set group_size [expr {$::env(LEAF_GROUP) * $dbu}]
  set nets 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![::trunk_is_buffer [$driver getInst]]} continue
    set buffer [$driver getInst]
    set sinks {}
    set registers_only 1
    foreach iterm [::trunk_loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match DFF* $master] && ![string match SDF* $master] && ![::trunk_is_dummy [$iterm getInst]]} {
        set registers_only 0
        break
      }
      lassign [::trunk_center [$iterm getInst]] x y
      lappend sinks [list $x $y $iterm]
    }
    if {!$registers_only || [llength $sinks] < 2} continue
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $limit} continue
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set count [expr {int(ceil(max($width, $height) / double($group_size)))}]
    set count [expr {max(2, min($count, [llength $sorted]))}]
    set feed [[$buffer findITerm A] getNet]
    for {set g 0} {$g < $count} {incr g} {
      set chunk [lrange $sorted [expr {$g * [llength $sorted] / $count}] [expr {($g + 1) * [llength $sorted] / $count - 1}]]
      if {![llength $chunk]} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $chunk {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
      }
      set cx [expr {int($sum_x / [llength $chunk])}]
      set cy [expr {int($sum_y / [llength $chunk])}]
      if {$g == 0} {
        set target $buffer
      } else {
        lassign [::new_clock_buffer $block [$buffer getMaster] wide $feed] target own
        foreach sink $chunk {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $own
        }
        incr added
      }
      set master [$target getMaster]
      $target setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $target setPlacementStatus PLACED
    }
    incr nets
  }
  utl::info FLW 339 [format "Wide leaves: %d leaf nets whose registers spanned more than %s um split, %d leaf buffers\
    added." $nets $::env(LEAF_SPAN) $added]
}
