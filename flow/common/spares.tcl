set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set share [expr {$::env(SPARE_AREA_PCT) / 100.0}]

# Spares take the threshold voltage of the design's flops.
set vt ""
foreach inst [$block getInsts] {
  if {[regexp {^SDFH\w+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} break
}

# Clusters go 3 um inside the reach, which legalization may use up.
set reach [expr {$::env(SPARE_REACH) - 3.0}]

# CLUSTER
# NAND2, NOR2, INV, AO22 (a mux), a high and a low tie and two SDFH flops, every input on the cluster's low tie.
set cluster_cells {nand2 NAND2x1 nor2 NOR2x1 inv INVx1 mux AO22x1 tie_high TIEHIx1 tie_low TIELOx1 flop0 SDFHx1
  flop1 SDFHx1}
set cluster_area 0.0
dict for {role cell} $cluster_cells {
  set master [[ord::get_db] findMaster "${cell}_ASAP7_75t_$vt"]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$vt"
  }
  dict set cluster_cells $role $master
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# LOGIC TO COVER
# Global placement leaves some cells over the macros. They count for the area but do not anchor a cluster.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set points {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [$inst getLocation] x y
  set covered 0
  foreach box $macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend points [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }
}
set wanted [expr {int(ceil($share * $cell_area / $cluster_area))}]

# Cells are bucketed 5 um square for the nearest-cell search, anchors by the reach for the coverage test.
set ::spare_cells {}
foreach {x y} $points {
  dict lappend ::spare_cells "[expr {int($x / 5.0)}] [expr {int($y / 5.0)}]" $x $y
}

proc ::spare_nearest {gx gy radius} {
  set best {}
  set i_last [expr {int(($gx + $radius) / 5.0)}]
  set j_last [expr {int(($gy + $radius) / 5.0)}]
  for {set i [expr {int(($gx - $radius) / 5.0)}]} {$i <= $i_last} {incr i} {
    for {set j [expr {int(($gy - $radius) / 5.0)}]} {$j <= $j_last} {incr j} {
      if {![dict exists $::spare_cells "$i $j"]} continue
      foreach {x y} [dict get $::spare_cells "$i $j"] {
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {$distance < $radius} {
          set radius $distance
          set best [list $x $y]
        }
      }
    }
  }
  return $best
}

proc ::spare_covered {x y anchors reach} {
  set i [expr {int($x / $reach)}]
  set j [expr {int($y / $reach)}]
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key "[expr {$i + $di}] [expr {$j + $dj}]"
      if {![dict exists $anchors $key]} continue
      foreach {ax ay} [dict get $anchors $key] {
        if {hypot($x - $ax, $y - $ay) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# GRID
# The pitch shrinks until the grid points that land on logic give enough clusters. Each point takes the cell
# nearest to it as its anchor.
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set pitch [expr {sqrt(2.0) * $reach}]
while 1 {
  set anchors {}
  for {set gy [expr {$core_lly + $pitch / 2}]} {$gy < $core_ury} {set gy [expr {$gy + $pitch}]} {
    for {set gx [expr {$core_llx + $pitch / 2}]} {$gx < $core_urx} {set gx [expr {$gx + $pitch}]} {
      lappend anchors {*}[::spare_nearest $gx $gy [expr {$pitch / sqrt(2.0)}]]
    }
  }
  if {[llength $anchors] / 2 >= $wanted || $pitch < 5.0} break
  set pitch [expr {$pitch * 0.9}]
}

# COVERAGE
set by_reach {}
foreach {x y} $anchors {
  dict lappend by_reach "[expr {int($x / $reach)}] [expr {int($y / $reach)}]" $x $y
}
foreach {x y} $points {
  if {![::spare_covered $x $y $by_reach $reach]} {
    lappend anchors $x $y
    dict lappend by_reach "[expr {int($x / $reach)}] [expr {int($y / $reach)}]" $x $y
  }
}

# CLUSTERS
# Flops take the ungated clock of their region, named by SPARE_CLOCK_REGIONS (port llx lly urx ury ...), or
# SPARE_CLOCK elsewhere.
set regions {}
if {[info exists ::env(SPARE_CLOCK_REGIONS)]} {
  set regions $::env(SPARE_CLOCK_REGIONS)
}
set held {}
set map [open $::env(REPORTS_DIR)/spare_map.txt w]
puts $map "# cluster x_um y_um clock"
set index 0
foreach {x y} $anchors {
  set clock $::env(SPARE_CLOCK)
  foreach {port llx lly urx ury} $regions {
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      set clock $port
    }
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set low [odb::dbNet_create $block "spare_${index}_low"]
  set offset 0
  dict for {role master} $cluster_cells {
    set inst [odb::dbInst_create $block $master "spare_${index}_$role"]
    $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "L"} {
        $iterm connect $low
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal] && $pin ni {SE SI}} {
        $iterm connect $low
      }
    }

    # A dont_touch flop stops the tree builder, so only the gates and ties are held.
    if {![string match flop* $role]} {
      lappend held $inst
    }
  }
  lappend held $low
  puts $map [format "%d %.2f %.2f %s" $index $x $y $clock]
  incr index
}
close $map

# Supply pins are connected before dont_touch is set, which global_connect would respect.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

puts [format "Spares: %d clusters of %.2f um2, %.2f%% of %.0f um2 of cells, reach %.0f um." $index $cluster_area \
  [expr {100.0 * $index * $cluster_area / $cell_area}] $cell_area $::env(SPARE_REACH)]
