# FAR CLOCK SINKS
# The tree builder clusters some registers with a leaf buffer far away, even with a bounded cluster diameter. On
# top-r14 the spare flops of 13 clusters and a few column registers, such as g_column[3].u_broadcast/kind_out[1] 120 um
# west of its leaf buffer, had a clock slew at TT of up to 127.9 ps against the specification's 60. On top-r15 one leaf
# buffer drove spare flops along the spine's south edge up to 144 um away. A register whose leaf buffer of the core
# clock's register tree lies more than CLOCK_FAR_SINK um away (Manhattan, 50 by default) is moved to the nearest leaf
# buffer of that tree, if that one is at most half as far and drives fewer than 32 pins. A register behind clock net
# repeaters (wire*) under a leaf counts as that leaf's: on the trial after top-r15 the core reset's synchroniser at
# the centre hung 2 repeaters below a leaf at the west end, clocked 185 ps after its neighbours, and hold repair
# stopped at -123 ps on the chain into it. Repeaters left without a load are removed. The change in a moved
# register's clock arrival is left to the repair that follows.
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

proc ::rehang_far_sinks {block} {
  set far [expr {[info exists ::env(CLOCK_FAR_SINK)] ? $::env(CLOCK_FAR_SINK) : 50}]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_core_clk_root_regs [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set moved 0
  set repeaters {}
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
        if {[string match wire* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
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
        if {$d < $best_distance && [llength [[[$other findITerm Y] getNet] getITerms]] < 32} {
          set best $other
          set best_distance $d
        }
      }
      if {$best eq "NULL" || $best_distance > $distance / 2} {
        puts [format "Far sink: %s stays %.0f um from %s" [$inst getName] $distance [$leaf getName]]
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
}
