# BROADCAST TREES
# An S4 register reaches the four column copies (S5) through the inverter that restores Q from the scan flop's QN,
# and sometimes a buffer that placement added ahead of it. Within the net's span the placer may put these anywhere,
# and repair then buffered the net along its Steiner tree, which doubled back across the centre. Each broadcast bit
# gets its tree here instead. The inverter goes next to its register at the centre, and from it a west and an east
# chain of BUFx12f, one buffer at each column's copy, drive the copies in turn.
set block [ord::get_db_block]
set s4_registers [[$block findGroup s4_bank] getInsts]

# FINISHING SPREAD
# The placer models each bank's region as full for every cell outside the bank's group, and the logic between the
# banked registers, which is in no group, is pulled into the regions by its wires all the same. Outside the groups
# the overflow then stays near 0.5, and the placer stops on a divergence (GPL-0323) and reverts to a snapshot
# where the banks are not spread either (overflow 0.19 to 0.22 on top-r15 and every trial after it). Legalising
# that snapshot packed 10 um tiles to 0.84 to 0.92 of cell area, where the detailed router did not converge
# (top-r15). The regions go here, and the placer goes on from where it stopped, without them and without its
# initial placement, at a density penalty that starts high, so that cells only spread out of the overlaps. On the
# trial, 6 iterations took the overflow from 0.16 to 0.04, the wire length fell by 6%, and the densest tile
# after legalisation fell from 0.89 to 0.58.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
log_cmd global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -init_density_penalty $::env(FINISH_DENSITY_PENALTY)

set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set trees 0
foreach inst $s4_registers {
  lassign [$inst getLocation] x y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  set net [[$inst findITerm QN] getNet]
  set root ""
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set driver [[lindex $loads 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} break
    $driver setLocation $x $y
    set x [expr {$x + [[$driver getMaster] getWidth]}]
    set net [[$driver findITerm Y] getNet]
    if {[string match INV* $master]} {
      set root $net
      break
    }
  }
  if {$root eq ""} continue

  # Column copies on the root net
  set columns {}
  foreach iterm [$root getITerms] {
    if {[regexp {g_column\\?\[(\d+)} [[$iterm getInst] getName] -> column]} {
      dict lappend columns $column $iterm
    }
  }
  foreach order {{1 0} {2 3}} {
    set previous $root
    foreach column $order {
      if {![dict exists $columns $column]} continue
      set pins [dict get $columns $column]
      lassign [[lindex $pins 0] getAvgXY] found load_x load_y
      set repeater [odb::dbInst_create $block $buffer "broadcast_${trees}_$column"]
      $repeater setLocation $load_x $load_y
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $previous
      set branch [odb::dbNet_create $block "broadcast_${trees}_$column"]
      [$repeater findITerm Y] connect $branch
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch
      }
      set previous $branch
    }
  }
  incr trees
}
utl::info FLW 313 "Broadcast trees built for $trees S4 registers."

# CORE RESET ROOT
# The synchroniser's output reaches the net core_reset, which fans out over the whole spine, through a few gates
# that also feed reset logic at the west end, and the placer put them there. On top-r18 after the clock tree,
# core_reset's driver stood at x = 167 um, 280 um west of the synchroniser at the centre, and the reset path to
# column 3's broadcast went west and back east through 27 repeaters (-96.7 ps at SS, the worst setup path). The
# gates on the shortest way from the synchroniser to core_reset's driver go beside the synchroniser, so that the
# resizer builds core_reset's tree from the centre.
set sync [$block findInst {u_core_reset_sync.second_stage$_DFF_P_}]
set reset_net [$block findNet core_reset]
if {$sync eq "NULL" || $reset_net eq "NULL" || [$reset_net getFirstOutput] eq "NULL"} {
  utl::error FLW 314 "Core reset root: no synchroniser second stage or no driven net core_reset."
}
set reset_driver [[$reset_net getFirstOutput] getInst]
set previous [dict create [$sync getName] ""]
set frontier [list $sync]
for {set depth 0} {$depth < 8 && ![dict exists $previous [$reset_driver getName]]} {incr depth} {
  set next {}
  foreach inst $frontier {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] isSequential] || [[$load getMaster] isBlock] ||
            [dict exists $previous [$load getName]]} continue
        dict set previous [$load getName] [$inst getName]
        lappend next $load
      }
    }
  }
  set frontier $next
}
if {![dict exists $previous [$reset_driver getName]]} {
  utl::error FLW 315 "Core reset root: core_reset's driver [$reset_driver getName] is not within 8 gates of the synchroniser."
}
lassign [$sync getLocation] x y
set x [expr {$x + [[$sync getMaster] getWidth]}]
set moved {}
for {set name [$reset_driver getName]} {$name ne [$sync getName]} {set name [dict get $previous $name]} {
  set moved [linsert $moved 0 $name]
}
foreach name $moved {
  set inst [$block findInst $name]
  $inst setLocation $x $y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
utl::info FLW 316 "Core reset root: [join $moved {, }] placed beside the synchroniser."

# SPARE CLOCK REGIONS
# Clusters within reach of a ring register take ring_clk, so that the status register has ring-clock spare flops
# within reach for revision B. The rest take core_clk.
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
set ring_x {}
set ring_y {}
foreach inst [$block getInsts] {
  if {![string match u_ring.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend ring_x [expr {$x / double($dbu)}]
  lappend ring_y [expr {$y / double($dbu)}]
}
set ::env(SPARE_CLOCK_REGIONS) [list ring_clk \
  [expr {[tcl::mathfunc::min {*}$ring_x] - $reach}] [expr {[tcl::mathfunc::min {*}$ring_y] - $reach}] \
  [expr {[tcl::mathfunc::max {*}$ring_x] + $reach}] [expr {[tcl::mathfunc::max {*}$ring_y] + $reach}]]
utl::info FLW 312 "Ring-clock spare region: [lrange $::env(SPARE_CLOCK_REGIONS) 1 end] um."

# SPARES, CHAINS AND CHECKS
set hooks [file dirname [info script]]
source [file join $hooks revision_b_spares.tcl]
source [file join $hooks .. common post_global_place.tcl]
