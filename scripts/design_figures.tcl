set missed {}
proc figure {name value format pass} {
  puts "FIGURE $name [format $format $value]"
  if {!$pass} {
    lappend ::missed $name
  }
}

# INPUTS
foreach name {FIGURES_ODB FIGURES_START_ODB} {
  if {![file isfile $::env($name)]} {
    puts "FAIL $name: no file '$::env($name)'"
    exit 1
  }
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]]
}

# UTILIZATION AT START
# Cells with taps and macros over the core, on the database where placement starts, before any repair. Only the
# slice has a target.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FIGURES_START_ODB)
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    set used [expr {$used + [area $inst]}]
  }
}
set core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]) / ($dbu * $dbu))}]
figure utilization_pct $utilization %.2f [expr {$design ne "fdir_slice" || abs($utilization - 48.0) <= 1.0}]

# THRESHOLD VOLTAGE
set cells {}
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  lappend cells $inst
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {![llength $cells]} {
  puts "FAIL no standard cells in $::env(FIGURES_ODB)"
  exit 1
}
set share [expr {100.0 * $slvt / [llength $cells]}]
figure slvt_share_pct $share %.2f [expr {$share <= 28.0}]

# SPARES
# The flow names cluster members spare_<index>_<role>. A cluster stands at the mean of its members' centres.
set members {}
set spare_area 0.0
foreach inst $cells {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend members $index {*}[center $inst]
    set spare_area [expr {$spare_area + [area $inst]}]
  }
}
if {![dict size $members]} {
  puts "FAIL no spare clusters in $::env(FIGURES_ODB)"
  exit 1
}
set clusters {}
dict for {index points} $members {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  lappend clusters [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set spare_share [expr {100.0 * $spare_area / $cell_area}]
figure spare_clusters [dict size $members] %d 1
figure spare_area_pct $spare_share %.2f [expr {$spare_share >= 2.0}]

set farthest 0.0
foreach inst $cells {
  lassign [center $inst] x y
  set nearest 1e9
  foreach {cluster_x cluster_y} $clusters {
    set nearest [expr {min($nearest, hypot($x - $cluster_x, $y - $cluster_y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
figure spare_distance_um $farthest %.1f [expr {$farthest <= 30.0}]

# SRAM CHANNELS
# A pair faces when the west SRAM has its pins on its east side and its nearest neighbour to the east, in the same
# rows, has them on its west side.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set box [$inst getBBox]
  set pins_east [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > ([$box xMin] + [$box xMax]) / 2.0}]
  lappend srams [list $inst $box $pins_east]
}
if {[llength $srams]} {
  set channels {}
  foreach west $srams {
    lassign $west west_inst west_box west_pins_east
    set neighbour {}
    set gap 1e9
    foreach east $srams {
      set box [lindex $east 1]
      if {[$box xMin] < [$west_box xMax] || [$box yMin] >= [$west_box yMax] || [$box yMax] <= [$west_box yMin]} continue
      if {[$box xMin] - [$west_box xMax] < $gap} {
        set gap [expr {[$box xMin] - [$west_box xMax]}]
        set neighbour $east
      }
    }
    if {$west_pins_east && [llength $neighbour] && ![lindex $neighbour 2]} {
      lappend channels [expr {$gap / double($dbu)}]
    }
  }
  if {![llength $channels]} {
    puts "FAIL [llength $srams] SRAMs but no facing pair"
    exit 1
  }
  set widest [tcl::mathfunc::max {*}$channels]
  figure sram_channels [llength $channels] %d 1
  figure sram_channel_max_um $widest %.2f [expr {$widest <= 12.0}]
} else {
  puts "NOTE $design places no SRAM, so it has no SRAM channel"
}

if {[llength $missed]} {
  puts "FAIL $missed"
  exit 1
}
puts PASS
