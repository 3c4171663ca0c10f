# CLOCK TREE REPAIR ON THE ROUTED TOP
# The ECO round (route_eco.tcl) repairs the core clock's tree on the routed database before it repairs the data
# paths, with the wires as extracted. On routed top-r19, read at SS on the sign-off's extraction:
# - Twig nets, which drive leaf buffers, spanned up to 228 um with 5 to 25 leaf buffers on one wire of M4 and M5:
#   clknet_4_0__leaf (18 leaf buffers from x = 242 to 432 um, driver at 345 um) reached its far leaf buffers 106 ps
#   after its driver's output, with 317 ps of slew; its leaf clkbuf_leaf_79 launched the engine's state registers of
#   the worst setup paths (-35.9 ps). clknet_far_2, the west S1 bank's twig, drove 23 leaf buffers with 189 ps of
#   slew at their inputs, and its 227 port registers arrived up to 44 ps after the mean of the port registers.
# - Registers and slice clock pins hung on nets that span 50 to 243 um (u_engine.target_outcome[1] on a branch of
#   the gated target clock that spans 107 um: 117.6 ps of clock slew at TT, against the specification's 60).
# - The east end's tree is shallower than the west's: the S14 registers arrived 79 to 93 ps before that mean.
# - Gated branches: the registers behind the engine's status gate arrived 58 ps before the mean of the core clock's
#   registers (674 ps), and one leaf of the beat clock 105 ps before it, at the end of the worst setup paths.
# The steps below act only where such a fault is read: twig nets (step 1), far sinks (2), early gated branches (3),
# port registers (4) and leaves that capture setup misses (5). Each net that they make or change gets a wire model
# (see WIRE MODEL), since the extraction knows nothing of it, and steps 3 to 5 balance on those models. Slice clock
# pins are left as they are: in a trial of these steps on routed top-r19, leaf buffers of their own moved their
# arrival enough that the slices' inputs missed hold at FF by up to 116 ps. The detailed route that follows routes
# every net again, so what the sign-off measures comes from new wires throughout.

# The top's clock wire values per micron for leaf nets (flow/fdir_top/set_rc.tcl), in kohm and fF.
set ::clock_wire_r 4.92E-02
set ::clock_wire_c 1.77E-01

# The nets of a clock's tree from its port, through buffers, inverters and clock gates, port first
proc ::clock_tree_nets {block port} {
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  set order {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend order $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set output [::clock_output [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $order
}

# A clock buffer's, inverter's or clock gate's output; NULL for a register, a macro or any other cell
proc ::clock_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return NULL
  }
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm GCLK]
  }
  if {[$master isSequential]} {
    return NULL
  }
  return [$inst findITerm Y]
}

proc ::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# WIRE MODEL
# A single-trunk Steiner tree: a horizontal trunk at the pins' median y from the westmost to the eastmost pin, and a
# vertical stub from it to each pin. Each segment is a resistance with half its wire capacitance at either end,
# written as a SPEF net; ::apply_models reads the nets modelled since its last call, which replace those nets'
# extracted parasitics, while the others keep theirs. Segments of 15 um and more take 30 ohm per micron, since the
# long clock wires run on M4 and M5, and shorter ones the leaf nets' value. On routed top-r19, against the
# extraction at SS, the model gave these delays from the driver to the farthest load: a 46 um trunk net 8 against
# 8 ps; clknet_4_0__leaf (18 loads over 190 um) 99 against 106 ps; clknet_far_2 (23 loads in 44 by 24 um) 70
# against 61 ps; clknet_4_11__leaf (12 loads over 223 um) 83 against 57 ps; clknet_4_2__leaf (25 loads in 70 by
# 17 um) 140 against 89 ps; leaf nets of about 20 registers 0 against 1 to 3 ps. Nets of many loads spread wide come
# out slow, and they are the ones that the twig step rebuilds into short nets of few loads.
set ::clock_wire_r_long 3.0E-02
set ::spef_models {}

# The database keeps the netlist's escapes before brackets; SPEF escapes every character but letters, digits, _ and /.
proc ::spef_name {name} {
  return [regsub -all {([^A-Za-z0-9_/])} [string map {\\ {}} $name] {\\\1}]
}

# Names go through the file's name map, as in the extraction's SPEF.
set ::spef_map {}
proc ::spef_index {name} {
  if {![dict exists $::spef_map $name]} {
    dict set ::spef_map $name [expr {[dict size $::spef_map] + 1}]
  }
  return "*[dict get $::spef_map $name]"
}

proc ::spef_pin {iterm} {
  return "[::spef_index [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
}

proc ::segment_r {length} {
  return [expr {max($length * ($length >= 15.0 ? $::clock_wire_r_long : $::clock_wire_r), 1e-4)}]
}

# Each net that gets a model is remembered by name, so that ::reapply_models can model it again after the
# round has estimated every net's wires.
set ::modeled_nets {}
proc ::model_net {net} {
  dict set ::modeled_nets [$net getName] 1
  set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set pins [list $driver]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] < 2} {
    return
  }
  set name [::spef_index [$net getName]]
  set ys {}
  set points {}
  foreach iterm $pins {
    lassign [::center [$iterm getInst]] x y
    lappend ys $y
    lappend points [list [::spef_pin $iterm] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set ys [lsort -integer $ys]
  set trunk_y [expr {[lindex $ys [expr {[llength $ys] / 2}]] / double($dbu)}]
  # Trunk nodes at each pin's x, west to east
  set caps {}
  set resistors {}
  set xs [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set index 0
  foreach x $xs {
    set node($x) "$name:[incr index]"
    dict set caps $node($x) 0.0
  }
  set total 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set a [lindex $xs [expr {$i - 1}]]
    set b [lindex $xs $i]
    set length [expr {$b - $a}]
    lappend resistors [list $node($a) $node($b) [::segment_r $length]]
    set c [expr {$length * $::clock_wire_c / 2.0}]
    dict set caps $node($a) [expr {[dict get $caps $node($a)] + $c}]
    dict set caps $node($b) [expr {[dict get $caps $node($b)] + $c}]
    set total [expr {$total + 2.0 * $c}]
  }
  foreach point $points {
    lassign $point pin x y
    set length [expr {abs($y - $trunk_y)}]
    lappend resistors [list $node($x) $pin [::segment_r $length]]
    set c [expr {$length * $::clock_wire_c / 2.0}]
    dict set caps $node($x) [expr {[dict get $caps $node($x)] + $c}]
    if {[dict exists $caps $pin]} {
      dict set caps $pin [expr {[dict get $caps $pin] + $c}]
    } else {
      dict set caps $pin $c
    }
    set total [expr {$total + 2.0 * $c}]
  }
  set lines [list "*D_NET $name [format %.4f $total]" "*CONN" "*I [lindex $points 0 0] O"]
  foreach point [lrange $points 1 end] {
    lappend lines "*I [lindex $point 0] I"
  }
  lappend lines "*CAP"
  set index 0
  dict for {point c} $caps {
    lappend lines "[incr index] $point [format %.5f $c]"
  }
  lappend lines "*RES"
  set index 0
  foreach resistor $resistors {
    lappend lines "[incr index] [join [lrange $resistor 0 1]] [format %.6f [lindex $resistor 2]]"
  }
  lappend lines "*END" ""
  dict set ::spef_models [$net getName] [join $lines \n]
}

proc ::apply_models {} {
  if {![dict size $::spef_models]} {
    return
  }
  set path [file join $::env(RESULTS_DIR) 5_4_clock_models.spef]
  set file [open $path w]
  puts $file [join [list {*SPEF "ieee 1481-1999"} {*DESIGN "fdir_top"} {*DATE ""} {*VENDOR ""} {*PROGRAM ""} \
    {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []} \
    {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 KOHM} {*L_UNIT 1 HENRY} "" *NAME_MAP] \n]
  dict for {name index} $::spef_map {
    puts $file "*$index [::spef_name $name]"
  }
  puts $file ""
  dict for {name text} $::spef_models {
    puts $file $text
  }
  close $file
  read_spef $path
  set ::spef_models {}
  set ::spef_map {}
}

# The models again, on the nets' present pins, for every modeled net that is still in the database
proc ::reapply_models {} {
  set block [ord::get_db_block]
  dict for {name flag} $::modeled_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      ::model_net $net
    }
  }
  ::apply_models
}

proc ::manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The worst slew at SS over a net's loads, and the load that has it
proc ::worst_load_slew {net} {
  set worst 0.0
  set at ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [::sta_pin $iterm] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set at $iterm
    }
  }
  return [list $worst $at]
}

# GROUPS
# The loads of a net in groups of at most `size` within `span` um (Manhattan) of the group's first load, taken from
# the farthest load from the driver inwards.
proc ::load_groups {net loads span size} {
  set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  set origin [::center [[$net getFirstOutput] getInst]]
  set rest [lsort -real -decreasing -index 1 [lmap iterm $loads {
    list $iterm [::manhattan $origin [::center [$iterm getInst]]]
  }]]
  set groups {}
  while {[llength $rest]} {
    set seed [::center [[lindex $rest 0 0] getInst]]
    set near {}
    set far {}
    foreach entry $rest {
      set d [::manhattan $seed [::center [[lindex $entry 0] getInst]]]
      if {$d <= $span * $dbu} {
        lappend near [list [lindex $entry 0] [lindex $entry 1] $d]
      } else {
        lappend far $entry
      }
    }
    set near [lsort -real -index 2 $near]
    set group [lmap entry [lrange $near 0 [expr {$size - 1}]] {lindex $entry 0}]
    foreach entry [lrange $near $size end] {
      lappend far [lrange $entry 0 1]
    }
    lappend groups $group
    set rest [lsort -real -decreasing -index 1 $far]
  }
  return $groups
}

proc ::centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [::center [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# A new buffer of the given master driven by `feed`, placed at `place`, taking `loads`. Its cell's origin goes so
# that its centre lies at the place.
proc ::buffer_for {block master kind feed loads place} {
  lassign [::new_clock_buffer $block $master $kind $feed] buffer net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lassign $place x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_eco_cells $buffer
  return [list $buffer $net]
}

# STEP 1: TWIGS
# A net of the tree that drives only clock buffers, with more than ECO_TWIG_SLEW ps (120) of slew at SS at one of
# them, is split into groups of its loads (at most 6 within 40 um), nearest the driver first. The driver keeps the
# nearest group. A group whose centre lies within 50 um of the driver gets a copy of the driver fed from the
# driver's own input, beside it in the tree, so that its registers keep their depth: on routed top-r19 the west S1
# bank's twig clknet_far_2 drove 23 leaf buffers within 44 by 24 um, and in a trial that hung them below group
# buffers instead, their port registers arrived 60 to 66 ps after the mean of the core clock's registers at SS, as
# late as before. A group farther away gets a buffer below the driver, since the long wire to it costs as much as
# a buffer: clknet_4_0__leaf spanned 190 um. Each new buffer stands at its group's centre.
proc ::repair_twigs {block nets} {
  set limit [expr {[info exists ::env(ECO_TWIG_SLEW)] ? $::env(ECO_TWIG_SLEW) : 120}]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set done 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set loads {}
    set only_buffers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[::clock_output [$iterm getInst]] eq "NULL" || [[$iterm getInst] findITerm A] eq "NULL"} {
        set only_buffers 0
      }
      lappend loads $iterm
    }
    if {!$only_buffers || [llength $loads] < 4} continue
    lassign [::worst_load_slew $net] slew
    if {$slew <= $limit} continue
    set origin [::center [$driver getInst]]
    set feed [[[$driver getInst] findITerm A] getNet]
    set groups [lsort -real -index 0 [lmap group [::load_groups $net $loads 40 6] {
      list [::manhattan [::centroid $group] $origin] $group
    }]]
    set siblings 0
    set children 0
    foreach entry [lrange $groups 1 end] {
      lassign $entry distance group
      if {$distance <= 50 * $dbu} {
        lassign [::buffer_for $block [[$driver getInst] getMaster] twig $feed $group [::centroid $group]] buffer new
        incr siblings
      } else {
        lassign [::buffer_for $block [[$driver getInst] getMaster] twig $net $group [::centroid $group]] buffer new
        incr children
      }
      ::model_net $new
    }
    ::model_net $net
    if {$siblings} {
      ::model_net $feed
    }
    ::apply_models
    lassign [::worst_load_slew $net] after
    puts [format "Clock twig %s: %d loads, %.1f ps of slew at SS; %d copies beside the driver, %d buffers below it,\
      then %.1f ps" [$net getName] [llength $loads] $slew $siblings $children $after]
    incr done
  }
  return $done
}

# STEP 2: FAR SINKS
# A net of the tree whose registers see more than ECO_SINK_SLEW ps (55) of slew at SS keeps the sinks within 20 um
# of its driver; the others get leaf buffers (BUFx12f, as the tree's leaves), one for each group of at most 16
# within 30 um. The limit at TT is 60 ps; on routed top-r19 the clock pins' slews at SS were within 5% of those at
# TT, since the wires make most of them. A leaf buffer keeps its registers' arrival: it is fed from the net, or from
# one of the two nets above it through buffers (never across a clock gate), whichever brings the registers' late
# arrival at SS nearest to what it was. In the trial of top-r20, which fed every such buffer from the net itself,
# the core reset's synchroniser, which launches early on purpose (RESET_EARLY_PS), came 70 ps later, and its path to
# side_valid[13] missed setup by 57.1 ps once routed.
proc ::nets_above {net count} {
  set above {}
  while {[llength $above] < $count} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    lappend above $net
  }
  return $above
}

proc ::repair_far_sinks {block nets} {
  set limit [expr {[info exists ::env(ECO_SINK_SLEW)] ? $::env(ECO_SINK_SLEW) : 55}]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set leaf [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set done 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set origin [::center [$driver getInst]]
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [::clock_output [$iterm getInst]] ne "NULL" ||
          [[[$iterm getInst] getMaster] isBlock]} continue
      lappend sinks $iterm
      set worst [expr {max($worst, [get_property [::sta_pin $iterm] slew_max])}]
    }
    if {$worst <= $limit} continue
    set far [lmap iterm $sinks {
      expr {[::manhattan $origin [::center [$iterm getInst]]] > 20 * $dbu ? $iterm : [continue]}
    }]
    set added 0
    set shifts {}
    foreach group [::load_groups $net $far 30 16] {
      set pins [lmap iterm $group {::sta_pin $iterm}]
      set before [::mean_late $pins]
      lassign [::buffer_for $block $leaf sink $net $group [::centroid $group]] buffer new_net
      ::model_net $new_net
      ::model_net $net
      ::apply_models
      set input [$buffer findITerm A]
      set best [list [expr {abs([::mean_late $pins] - $before)}] $net]
      foreach feed [::nets_above $net 2] {
        set previous [$input getNet]
        $input disconnect
        $input connect $feed
        ::model_net $previous
        ::model_net $feed
        ::apply_models
        set shift [expr {abs([::mean_late $pins] - $before)}]
        if {$shift < [lindex $best 0]} {
          set best [list $shift $feed]
        }
      }
      if {[$input getNet] ne [lindex $best 1]} {
        set previous [$input getNet]
        $input disconnect
        $input connect [lindex $best 1]
        ::model_net $previous
        ::model_net [lindex $best 1]
        ::apply_models
      }
      lappend shifts [format "%s from %s %+.1f ps" [$buffer getName] [[lindex $best 1] getName] \
        [expr {[::mean_late $pins] - $before}]]
      incr added
    }
    set after 0.0
    foreach iterm $sinks {
      set after [expr {max($after, [get_property [::sta_pin $iterm] slew_max])}]
    }
    puts [format "Clock sinks on %s: %d sinks, %.1f ps of slew at SS; %d leaf buffers for %d far sinks, then %.1f ps\
      (%s)" [$net getName] [llength $sinks] $worst $added [llength $far] $after [join $shifts {; }]]
    incr done
  }
  return $done
}

# STEP 4: PORT REGISTERS
# The registers on port paths must arrive within 30 ps of the mean of their clock's registers at every corner (the
# specification's port bank budget), as the sign-off measures it: each register's latency midway between its early and
# late arrival, and the mean over every register of the clock (the helper that the SDC sources for its port budgets,
# mean_clock_arrival). Only delay is added: a leaf buffer whose port registers arrive more than 5 ps early at SS gets
# buffers in series in front of it, beside it, until their mean is within 8 ps of the clock's mean or the next buffer
# would overshoot. The drivers of leaves that arrive late are fed from earlier up the tree. A trial that aimed at the
# latest leaf less 25 ps instead (top-r20) put the port registers about 60 ps after the clock's mean. The buffers'
# delays scale with the tree's from SS to FF.
proc ::latency_slow {pin} {
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]}]
}

# The largest distance of the pins' latencies at SS from the target
proc ::pins_deviation {pins target} {
  sta::worst_slack_cmd max
  return [tcl::mathfunc::max {*}[lmap pin $pins {expr {abs([::latency_slow $pin] - $target)}}]]
}

proc ::mean_latency_slow {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [::latency_slow $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc ::port_leaf_groups {block pins} {
  set groups {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}

proc ::port_spread {pins} {
  set target [mean_clock_arrival core_clk slow]
  set deviations [lmap pin $pins {expr {[::latency_slow $pin] - $target}}]
  return [list [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations]]
}

proc ::balance_port_registers {block pins} {
  set target [mean_clock_arrival core_clk slow]
  set groups [::port_leaf_groups $block $pins]
  puts [format "Port registers: %d on %d leaf buffers; the core clock's registers' mean latency %.1f ps at SS" \
    [llength $pins] [dict size $groups] $target]
  # Late leaves can only be fed from earlier up the tree. Their drivers (twigs) are tried, one at a time, on the two
  # nets above their input (through buffers, not across a clock gate), and a move stays only where it lowers the
  # largest distance of any port register from the clock's mean by 5 ps, so that moves which load the same net are
  # judged together; two sweeps. In a trial on routed top-r19 the copies that step 1 made of the west S1 twig
  # clknet_far_2 left their 190 port registers 51 to 57 ps after the mean, and a trial that judged each twig by its
  # own registers alone ended with the port registers from -13.7 to +85.8 ps of it.
  set twigs {}
  dict for {name leaf_pins} $groups {
    if {[::mean_latency_slow $leaf_pins] <= $target + 20.0} continue
    set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend twigs [[$driver getInst] getName] {*}$leaf_pins
  }
  for {set sweep 1} {$sweep <= 2} {incr sweep} {
    dict for {twig twig_pins} $twigs {
      set input [[$block findInst $twig] findITerm A]
      if {$input eq "NULL"} continue
      set original [$input getNet]
      set best [list [::pins_deviation $pins $target] $original]
      set start [lindex $best 0]
      foreach feed [concat [::nets_above $original 2] [list $original]] {
        if {$feed eq [$input getNet]} continue
        set previous [$input getNet]
        $input disconnect
        $input connect $feed
        ::model_net $previous
        ::model_net $feed
        ::apply_models
        set trial [::pins_deviation $pins $target]
        if {$trial < [lindex $best 0] - 5.0} {
          set best [list $trial $feed]
        }
      }
      if {[$input getNet] ne [lindex $best 1]} {
        set previous [$input getNet]
        $input disconnect
        $input connect [lindex $best 1]
        ::model_net $previous
        ::model_net [lindex $best 1]
        ::apply_models
      }
      puts [format "Port registers, sweep %d: %s (%d) fed from %s; port registers within %.1f ps of the mean (%.1f\
        before)" $sweep $twig [llength $twig_pins] [[lindex $best 1] getName] [::pins_deviation $pins $target] $start]
    }
  }
  set inserted 0
  set late {}
  dict for {name leaf_pins} $groups {
    set mean [::mean_latency_slow $leaf_pins]
    if {$mean > $target + 20.0} {
      lappend late [format "%s (%d, %+.1f ps)" $name [llength $leaf_pins] [expr {$mean - $target}]]
    }
    if {$mean >= $target - 5.0} continue
    set input [[$block findInst $name] findITerm A]
    set count [::delay_to_target $block $input $leaf_pins $target 6 ::mean_latency_slow]
    incr inserted $count
    puts [format "Port registers under %s (%d): %+.1f ps at SS, %d delay buffers, now %+.1f ps" $name \
      [llength $leaf_pins] [expr {$mean - $target}] $count [expr {[::mean_latency_slow $leaf_pins] - $target}]]
  }
  if {[llength $late]} {
    puts "Port registers late by more than 20 ps: [join $late {, }]"
  }
  lassign [::port_spread $pins] low high
  puts [format "Port registers: %d delay buffers; from %+.1f to %+.1f ps of the core clock's mean at SS" $inserted \
    $low $high]
}

# STEP 3: GATED BRANCHES
# The tree builder balances a clock gate's branch against the free tree only coarsely. In a trial of steps 1 and 2 on
# routed top-r19, the 200 registers behind the engine's status gate arrived 58 ps before the mean of the core
# clock's registers (674 ps at SS). A gate whose registers' mean arrival at SS lies more than 20 ps before that mean
# gets buffers in series in front of its clock pin, as for the port registers, until its registers' mean is within
# 10 ps of it. What this costs the paths out of the branch is left to the repair that follows; port registers under
# a gate are balanced after it, in step 4.
proc ::registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set output [::clock_output [$iterm getInst]]
      if {$output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [::sta_pin $iterm]
      }
    }
  }
  return $pins
}

# Buffers in series in front of an input pin until the pins' mean arrival at SS (by the given measure, the late
# arrival by default) reaches the target, within 8 ps, with at most `limit` buffers; returns the number added.
proc ::delay_to_target {block input pins target limit {measure ::mean_late}} {
  set masters [lmap name {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    [ord::get_db] findMaster $name
  }]
  set place [::center [$input getInst]]
  set count 0
  while {$count < $limit && [$measure $pins] < $target - 8.0} {
    set need [expr {$target - [$measure $pins]}]
    # The largest delay that does not overshoot the target by more than 8 ps, from the four buffer sizes
    set feed [$input getNet]
    lassign [::buffer_for $block [lindex $masters end] port_delay $feed [list $input] $place] buffer net
    ::model_net $net
    ::model_net $feed
    ::apply_models
    set best ""
    foreach master $masters {
      $buffer swapMaster $master
      set gain [expr {[$measure $pins] - $target + $need}]
      if {$gain <= $need + 8.0 && ($best eq "" || $gain > [lindex $best 1])} {
        set best [list $master $gain]
      }
    }
    if {$best eq ""} {
      # Even the fastest buffer overshoots: take it out again.
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set ::clock_eco_cells [lrange $::clock_eco_cells 0 end-1]
      ::model_net $feed
      ::apply_models
      break
    }
    $buffer swapMaster [lindex $best 0]
    incr count
  }
  return $count
}

proc ::balance_gated_branches {block nets} {
  set all [::registers_below [lindex $nets 0]]
  set target [::mean_late $all]
  set added 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    set pins [::registers_below $net]
    if {![llength $pins]} continue
    set mean [::mean_late $pins]
    if {$mean >= $target - 20.0} {
      puts [format "Clock gate %s (%d registers): %.1f ps at SS against the core clock's mean of %.1f ps" \
        [$gate getName] [llength $pins] $mean $target]
      continue
    }
    set count [::delay_to_target $block [$gate findITerm CLK] $pins [expr {$target - 10.0}] 6]
    incr added $count
    puts [format "Clock gate %s (%d registers): %.1f ps at SS against the core clock's mean of %.1f ps, %d delay\
      buffers, now %.1f ps" [$gate getName] [llength $pins] $mean $target $count [::mean_late $pins]]
  }
  return $added
}

# STEP 5: LATE CAPTURE
# A leaf buffer whose registers capture setup misses at SS gets buffers in series in front of it, as for the port
# registers, for as much delay as its worst miss needs and 5 ps more, as far as the paths that start at its registers
# keep 5 ps of setup slack at SS and the functional paths that end at them (at D) keep 5 ps of hold slack (the delay
# counts 0.6 times at FF). Scan-in paths, whose hold the repair after this step mends with delay cells that no
# functional path goes through, do not bound it. This is useful skew, bounded on both sides of the registers by
# measured slack. Leaf buffers of port registers are left as step 4 set them. In a trial of steps 1 to 4 on routed
# top-r19, 443 endpoints missed setup at SS, 256 of them on 17 leaves of the engine's beat clock: the worst,
# u_engine.beat_lanes[269], was clocked 146 ps before the insert register that launched its path (-58.1 ps).
proc ::delay_capture_leaves {block port_pins} {
  set port_leaves [dict keys [::port_leaf_groups $block $port_pins]]
  set leaves {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 5000 \
    -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[$endpoint is_top_level_port]} continue
    set clock_pin [[sta::sta_to_db_inst [$endpoint instance]] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {$name in $port_leaves} continue
    set slack [get_property $path slack]
    if {![dict exists $leaves $name] || $slack < [dict get $leaves $name]} {
      dict set leaves $name $slack
    }
  }
  set added 0
  set delayed 0
  dict for {name worst} $leaves {
    set buffer [$block findInst $name]
    set pins [::registers_below [[$buffer findITerm Y] getNet]]
    set launch 1e9
    set hold 1e9
    foreach pin $pins {
      foreach iterm [[sta::sta_to_db_inst [$pin instance]] getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set sta_pin [::sta_pin $iterm]
        if {[$iterm isOutputSignal]} {
          set launch [expr {min($launch, [get_property $sta_pin slack_max])}]
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
          set hold [expr {min($hold, [get_property $sta_pin slack_min])}]
        }
      }
    }
    set delay [expr {min(-$worst + 5.0, $launch - 5.0, ($hold - 5.0) / 0.6)}]
    if {$delay < 5.0} {
      puts [format "Late capture under %s: setup %.1f ps, launch %.1f ps, hold %.1f ps; no room" $name $worst \
        $launch $hold]
      continue
    }
    set mean [::mean_late $pins]
    set count [::delay_to_target $block [$buffer findITerm A] $pins [expr {$mean + $delay}] 4]
    incr added $count
    if {$count} {
      incr delayed
    }
    puts [format "Late capture under %s (%d registers): setup %.1f ps, launch %.1f ps, hold %.1f ps; %d buffers add\
      %.1f ps" $name [llength $pins] $worst $launch $hold $count [expr {[::mean_late $pins] - $mean}]]
  }
  puts "Late capture: $delayed of [dict size $leaves] leaf buffers with setup misses delayed, $added buffers"
  return $added
}

# The core clock's registers on port paths: the registers that the inputs reach and those that reach the outputs,
# with the reset, scan and mode ports left out. The scan ports count in shift mode only, where the sign-off's port
# bank limit does not bind; on routed top-r19 they brought seven chain heads and tails into the set, spare_0_flop0
# among them at 95 ps before the mean.
proc ::port_register_clock_pins {} {
  set ignored [get_ports {scan_enable scan_mode scan_in* core_rst_n ring_rst_n}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $ignored $port] < 0} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "core_clk"} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc ::repair_clock_tree {block} {
  set ::clock_eco_cells {}
  set nets [::clock_tree_nets $block core_clk]
  set pins [::port_register_clock_pins]
  lassign [::port_spread $pins] low high
  puts [format "Clock ECO: %d nets in the core clock's tree; %d port registers from %+.1f to %+.1f ps of the\
    clock's mean at SS" [llength $nets] [llength $pins] $low $high]
  set twigs [::repair_twigs $block $nets]
  set nets [::clock_tree_nets $block core_clk]
  set sinks [::repair_far_sinks $block $nets]
  set nets [::clock_tree_nets $block core_clk]
  set gated [::balance_gated_branches $block $nets]
  ::balance_port_registers $block $pins
  set late [::delay_capture_leaves $block $pins]
  puts "Clock ECO: $twigs twig nets and $sinks sink nets repaired, $gated delay buffers in front of clock gates,\
    $late in front of leaves for setup, [llength $::clock_eco_cells] clock buffers added"
  return $::clock_eco_cells
}
