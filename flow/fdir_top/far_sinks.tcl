# FAR CLOCK SINKS
# The tree builder clusters some registers with a leaf buffer far away, even with a bounded cluster diameter. On
# top-r14 the spare flops of 13 clusters and a few column registers, such as g_column[3].u_broadcast/kind_out[1] 120 um
# west of its leaf buffer, had a clock slew at TT of up to 127.9 ps against the specification's 60. On top-r15 one leaf
# buffer drove spare flops along the spine's south edge up to 144 um away. A register whose leaf buffer of the core
# clock's register tree lies more than CLOCK_FAR_SINK um away (Manhattan, 50 by default) is moved to the nearest leaf
# buffer of that tree that drives fewer than 32 pins, if that one is at most half as far or within 25 um; with the
# designed trunk, fewer than 24 pins and within 25 um only, since the looser rule left a leaf of 30 registers
# spanning 83 by 59 um with 81 ps of clock slew at SS on top-r26's clock-tree stage. A register
# behind clock net repeaters (wire* from the tree builder's net repair, max_length* from the resizer) under a leaf
# counts as that leaf's: on the trial after top-r15 the core reset's synchroniser at the centre hung 2 repeaters below
# a leaf at the west end, clocked 185 ps after its neighbours, and hold repair stopped at -123 ps on the chain into it.
# Repeaters left without a load are removed.
# Registers that no leaf near enough can take get a leaf buffer of their own: a copy of their leaf buffer, fed from
# the same net, so at the same depth of the tree, and placed at the centre of the far registers within 40 um of each
# other. On top-r17 the 117 moves of the first rule left 12 leaves with far registers, all of them at the clock slew
# limit's misses at TT: spare flops 60 to 99 um from their leaf buffer, and side_tag[1][5] 141 um from a max_length
# repeater that this pass did not yet follow (139.9 ps at TT, the worst clock pin). The change in a moved register's
# clock arrival is left to the repair that follows.
# A buffer that drives nothing goes, with the nets that it leaves without a pin. Returns "removed", "loaded" (it
# still drives a pin) or "gone" (no such instance).
proc ::remove_unloaded {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return gone
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    return loaded
  }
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
  return removed
}

# The mean late arrival over a set of clock pins (the designed trunk and the ECO round's clock steps)
proc ::mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A new clock buffer of the given master fed from a net: clkbuf_KIND_N driving clknet_KIND_N, with the first free N.
proc ::new_clock_buffer {block master kind feed} {
  set index 0
  while {[$block findInst "clkbuf_${kind}_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_${kind}_$index"]
  set net [odb::dbNet_create $block "clknet_${kind}_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

proc ::rehang_far_sinks {block} {
  set far [expr {[info exists ::env(CLOCK_FAR_SINK)] ? $::env(CLOCK_FAR_SINK) : 50}]
  # The tighter bounds hold with the designed trunk only; without it the pass stays as release 1.0 built it.
  set trunk [expr {[info exists ::trunk_built] && $::trunk_built}]
  set most_pins [expr {$trunk ? 24 : 32}]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  # With the designed trunk, every buffer below a twig is a leaf, the tree builder's clock net repeaters that it
  # hung there included: on top-r29's clock-tree database, wire5898 under a twig drove ten spare flops over 133 um
  # with 148 ps of slew at SS, estimated.
  set leaves {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {[string match clkbuf_leaf_*_core_clk_root_regs [$inst getName]]} {
      lappend leaves $inst
    } elseif {$input ne "NULL" && [$input getNet] ne "NULL" && [$inst findITerm Y] ne "NULL" &&
              [string match trunk_twig_*_net [[$input getNet] getName]]} {
      lappend leaves $inst
    }
  }
  set moved 0
  set repeaters {}
  set stays {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    # The leaf's sinks, and those behind its repeaters
    set sinks {}
    set nets [list [[$leaf findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {([string match wire* [$inst getName]] || [string match max_length* [$inst getName]]) &&
            [$inst findITerm Y] ne "NULL"} {
          lappend repeaters [$inst getName]
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
          lappend sinks $iterm
        }
      }
    }
    foreach iterm $sinks {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
      if {$distance <= $far} continue
      set best NULL
      set best_distance $distance
      foreach other $leaves {
        if {$other eq $leaf} continue
        lassign [$other getLocation] ox oy
        set d [expr {(abs($x - $ox) + abs($y - $oy)) / double($dbu)}]
        if {$d < $best_distance && [llength [[[$other findITerm Y] getNet] getITerms]] < $most_pins} {
          set best $other
          set best_distance $d
        }
      }
      if {$best eq "NULL" || ($best_distance > 25.0 && ($trunk || $best_distance > $distance / 2))} {
        puts [format "Far sink: %s stays %.0f um from %s" [$inst getName] $distance [$leaf getName]]
        lappend stays [list $leaf $iterm]
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "Far sink: %s moved from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$leaf getName] \
        $distance [$best getName] $best_distance]
      incr moved
    }
  }
  # Repeaters without a load, from the far end back
  set removed 0
  foreach name [lreverse $repeaters] {
    if {[::remove_unloaded $block $name] eq "removed"} {
      incr removed
    }
  }
  puts "Far sinks: $moved registers moved to a nearer leaf buffer, $removed clock net repeaters without a load removed"

  # Leaves of their own for the registers that stayed far: greedy groups of registers of one leaf within 40 um of
  # the group's first register.
  set created 0
  set by_leaf {}
  foreach entry $stays {
    lassign $entry leaf iterm
    dict lappend by_leaf $leaf $iterm
  }
  # With the designed trunk (flow/fdir_top/trunk.tcl) every twig stands at the same depth, so a new leaf is fed from
  # the twig nearest its registers; fed from its old leaf's twig, a leaf for spare flops 200 um away loaded that
  # twig with the wire and left up to 435 ps of slew at the leaf buffers' inputs (top-r28's clock-tree stage).
  set twigs {}
  foreach inst [$block getInsts] {
    if {[string match trunk_twig_* [$inst getName]]} {
      lappend twigs $inst
    }
  }
  dict for {leaf iterms} $by_leaf {
    set feed [[$leaf findITerm A] getNet]
    while {[llength $iterms]} {
      set seed [lindex $iterms 0]
      lassign [[$seed getInst] getLocation] sx sy
      set group {}
      set rest {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $sx) + abs($y - $sy) <= 40 * $dbu} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set iterms $rest
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      set group_feed $feed
      set nearest ""
      foreach twig $twigs {
        lassign [$twig getLocation] tx ty
        set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set group_feed [[$twig findITerm Y] getNet]
        }
      }
      lassign [::new_clock_buffer $block [$leaf getMaster] split $group_feed] buffer net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      puts [format "Far sinks: %d registers of %s on a leaf buffer of their own, %s at (%.1f, %.1f) um" \
        [llength $group] [$leaf getName] [$buffer getName] [expr {$sum_x / [llength $group] / double($dbu)}] \
        [expr {$sum_y / [llength $group] / double($dbu)}]]
      incr created
    }
    # A leaf buffer left with no register goes too.
    ::remove_unloaded $block [$leaf getName]
  }
  puts "Far sinks: $created leaf buffers added for registers that no near leaf could take"
}
