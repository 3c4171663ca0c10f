# EARLY LAUNCH OF THE CORE RESET
# The core reset's synchroniser sits at the spine's centre, by the reset pin, and its second stage drives the
# synchronous resets of the whole spine in one cycle. Its way to the east columns' broadcast copies (slice_reset,
# kind_out) runs about 350 um each way and was the only setup miss at global route on top-r16 (-116.4 ps at SS,
# six endpoints in columns 2 and 3). The second stage is therefore clocked earlier than its leaf: its clock pin is
# moved up its own path from the clock root, one net at a time, to the first net whose arrival at SS is at least
# RESET_EARLY_PS earlier than its leaf's. This is a deliberate skew, and the hold repair that follows covers the
# reset paths to registers near the synchroniser, which lose the same amount of hold slack. On top-r16's clock-tree
# database, asked for 100 ps, the pin went three nets up (149.2 ps earlier at SS) and column 3's kind_out[0] went
# from -51.4 to +85.9 ps at SS; the worst hold through the synchroniser's output became -4.8 ps at SS, on a chain
# path, before repair.
# With the designed trunk, the pin is driven by a leaf buffer of its own beside the register, fed from the chosen
# net, so that the register's clock pin does not load that net's long wire: on top-r19 the pin hung on a branch net 100 um from its driver and
# had 91.1 ps of clock slew at TT, against the limit of 60. The way up may go ten nets: on the designed trunk
# (flow/fdir_top/trunk.tcl) the synchroniser's tap beside the root is reached through the west half's first node,
# 224 um away, so the nets on the way back east come later at the register than its own leaf, and the first net far
# enough up was the sixth (158.0 ps earlier at SS on the clock-tree database of top-r27).
# That net was the west half's first trunk edge, whose driver lies 160 um west of the register: on top-r32's
# global route the leaf buffer's wire made that edge's far end 47 ps later than the east half's first node (487
# against 440 ps at SS, with 131 ps of slew), so that the whole west half came late. With the designed trunk the leaf
# buffer is therefore fed from the trunk's root net, which passes beside the register at the spine's centre, through
# a chain of buffers beside the register, as many as keep the register at least RESET_EARLY_PS earlier than its
# leaf at SS (::early_chain).
proc ::early_chain {block master buffer pin target} {
  set root_net [[[$block findInst $::env(TRUNK_ROOT)] findITerm Y] getNet]
  set input [$buffer findITerm A]
  lassign [$buffer getLocation] x y
  $input disconnect
  $input connect $root_net
  estimate_parasitics -placement
  set after [get_property $pin arrival_max_rise]
  if {$after > $target} {
    return [list $after 0]
  }
  set count 0
  while {$count < 24} {
    # One more buffer between the root net and the chain.
    set feed [$input getNet]
    set index 0
    while {[$block findInst "early_chain_$index"] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master "early_chain_$index"]
    set net [odb::dbNet_create $block "early_chain_${index}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $root_net
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set first [$block findInst [expr {$count ? "early_chain_[expr {$index - 1}]" : [$buffer getName]}]]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    estimate_parasitics -placement
    set next [get_property $pin arrival_max_rise]
    if {$next > $target} {
      # One buffer too many: taken out again.
      [$first findITerm A] disconnect
      [$first findITerm A] connect $root_net
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set after $next
    incr count
  }
  return [list $after $count]
}

proc ::early_launch {block names early_ps} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 321 "Early launch: no instance $name."
    }
    set clock [$inst findITerm CLK]
    set original [$clock getNet]
    set pin [get_pins "$name/CLK"]
    set before [get_property $pin arrival_max_rise]
    # With the designed trunk only: without it the pin itself moves, as release 1.0 built it.
    set trunk [expr {[info exists ::trunk_built] && $::trunk_built}]
    if {$trunk} {
      lassign [::new_clock_buffer $block $master early $original] buffer own
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $clock disconnect
      $clock connect $own
      set input [$buffer findITerm A]
      lassign [::early_chain $block $master $buffer $pin [expr {$before - $early_ps}]] after count
      utl::info FLW 324 [format "Early launch: %s through %s and %d chain buffers from %s, clock %.1f ps earlier at SS." \
        $name [$buffer getName] $count [[[[$block findInst $::env(TRUNK_ROOT)] findITerm Y] getNet] getName] \
        [expr {$before - $after}]]
      continue
    } else {
      set input $clock
    }
    set net $original
    set chosen ""
    for {set level 0} {$level < ($trunk ? 10 : 6)} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} break
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set after [get_property $pin arrival_max_rise]
      if {$after <= $before - $early_ps} {
        set chosen $net
        break
      }
    }
    if {$chosen eq ""} {
      $clock disconnect
      if {$trunk} {
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $own
      }
      $clock connect $original
      estimate_parasitics -placement
      utl::warn FLW 322 [format "Early launch: %s found no net %.0f ps earlier than its leaf, left on %s." $name \
        $early_ps [$original getName]]
      continue
    }
    utl::info FLW 323 [format "Early launch: %s moved from %s to %s%s, clock %.1f ps earlier at SS." \
      $name [$original getName] [$chosen getName] [expr {$trunk ? " through [$buffer getName]" : ""}] \
      [expr {$before - $after}]]
  }
}
