# SPARE REACH
# Repair after the spare clusters are placed can put a cell where no cluster reaches. On slice-r11 a repeater on the
# scan hop from the top of a chain's west half to a spare flop on the east edge landed 33.1 um from every cluster.
# Any standard cell farther than the reach from the nearest cluster centre is moved along the line to that centre
# until it lies 3 um inside the reach, and the detailed placement that follows legalizes it. Clock tree cells stay
# where the tree put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set target [expr {$reach - 3.0 * $dbu}]

set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict lappend members $index [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set centres {}
dict for {index points} $members {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  lappend centres [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
if {![llength $centres]} {
  utl::error FLW 320 "Spare reach: no spare clusters in the block."
}

set moved 0
set farthest 0.0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst isFixed]} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach {cx cy} $centres {
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $cx $cy]
    }
  }
  lassign $nearest distance cx cy
  if {$distance <= $target} continue
  set farthest [expr {max($farthest, $distance / $dbu)}]

  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    lappend kept [$inst getName]
    continue
  }

  set share [expr {$target / $distance}]
  set new_x [expr {round($cx + $share * ($x - $cx) - [$master getWidth] / 2.0)}]
  set new_y [expr {round($cy + $share * ($y - $cy) - [$master getHeight] / 2.0)}]
  $inst setLocation $new_x $new_y
  incr moved
}
utl::info FLW 321 [format "Spare reach: %d cells moved within %.0f um of a cluster, the farthest from %.1f um." \
  $moved [expr {$target / $dbu}] $farthest]
if {[llength $kept]} {
  utl::warn FLW 322 "Spare reach: clock tree cells beyond [expr {$reach / $dbu}] um left in place: $kept"
}
