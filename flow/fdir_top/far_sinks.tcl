# FAR CLOCK SINKS
# The tree builder clusters some registers with a leaf buffer far away, even with a bounded cluster diameter. On
# top-r14 the spare flops of 13 clusters and a few column registers, such as g_column[3].u_broadcast/kind_out[1] 120 um
# west of its leaf buffer, had a clock slew at TT of up to 127.9 ps against the specification's 60. On top-r15 one leaf
# buffer drove spare flops along the spine's south edge up to 144 um away. A register whose leaf buffer of the core
# clock's register tree lies more than CLOCK_FAR_SINK um away (Manhattan, 50 by default) is moved to the nearest leaf
# buffer of that tree, if that one is at most half as far and drives fewer than 32 pins. The change in its clock
# arrival is left to the repair that follows.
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
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    lassign [$leaf getLocation] lx ly
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} continue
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
  puts "Far sinks: $moved registers moved to a nearer leaf buffer"
}
