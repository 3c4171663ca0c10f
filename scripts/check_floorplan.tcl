set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# FLOW SETTINGS
# CHECK_CONFIG is the slice's config.mk, and CHECK_ODB below its placed database.
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

foreach name {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SLICE_CHANNEL SLICE_LEVEL_BAND SCAN_CHAINS
  SRAM_INDEX_PATTERN SPARE_REACH SPARE_AREA_PCT SPARE_CLOCK} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from $::env(CHECK_CONFIG)"
    dict set settings $name {}
  }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M6"} {
  fail "MAX_ROUTING_LAYER is '[dict get $settings MAX_ROUTING_LAYER]', the slice routes up to M6"
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![string is double -strict [dict get $settings $name]] || [dict get $settings $name] < 2.0} {
    fail "$name is '[dict get $settings $name]', SRAMs keep a 2 um halo"
  }
}
if {![string is double -strict [dict get $settings SLICE_CHANNEL]] || [dict get $settings SLICE_CHANNEL] > 12.0} {
  fail "SLICE_CHANNEL is '[dict get $settings SLICE_CHANNEL]', a pair's channel is at most 12 um"
}
if {![string is double -strict [dict get $settings SLICE_LEVEL_BAND]] || [dict get $settings SLICE_LEVEL_BAND] < 10.0} {
  fail "SLICE_LEVEL_BAND is '[dict get $settings SLICE_LEVEL_BAND]', the levels are 10 um apart"
}
if {[catch {dict get [dict get $settings SCAN_CHAINS] core_clk} bits] || [llength $bits] != 4 ||
    [dict size [dict get $settings SCAN_CHAINS]] != 1} {
  fail "SCAN_CHAINS is '[dict get $settings SCAN_CHAINS]', the slice has four core_clk chains"
}
if {![string is double -strict [dict get $settings SPARE_REACH]] || [dict get $settings SPARE_REACH] > 30.0} {
  fail "SPARE_REACH is '[dict get $settings SPARE_REACH]', every cell lies within 30 um of a spare cluster"
}
if {![string is double -strict [dict get $settings SPARE_AREA_PCT]] || [dict get $settings SPARE_AREA_PCT] < 2.0} {
  fail "SPARE_AREA_PCT is '[dict get $settings SPARE_AREA_PCT]', spares take 2% of the cell area"
}

# DATABASE
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# UTILIZATION
# Cells (taps included) and macros over the core, at the start of placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {abs($utilization - 48.0) > 1.0} {
  fail [format "utilization is %.2f%%, the specification's start is 48%% within a point" $utilization]
}

# SRAM PLACEMENT
# Level 0 stands on the south edge and level 1 above it, each column holds one word with w2 in the middle, and
# in a pair way 0 (MY) faces way 1 (R0) across a channel of at most 12 um.
set sram {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp [dict get $settings SRAM_INDEX_PATTERN] $name -> level way word]} {
    fail "macro $name has no level, way and word in its name"
    continue
  }
  dict set sram $level $way $word $inst
  set expected [expr {$way == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "SRAM $name is [$inst getOrient], way $way of the north-row slice is $expected"
  }
  if {![$inst isFixed]} {
    fail "SRAM $name is not fixed"
  }
}
if {[llength $macros] != 12} {
  fail "the slice has [llength $macros] macros instead of 12"
}
set halo [expr {min([dict get $settings MACRO_ROWS_HALO_X], [dict get $settings MACRO_ROWS_HALO_Y])}]
catch {
  set column_order [lsort -real -index 1 [lmap word {0 1 2} {
    list $word [um [[[dict get $sram 0 0 $word] getBBox] xMin]]
  }]]
  if {[lindex $column_order 1 0] != 2} {
    fail "the w2 column is not in the middle"
  }
  foreach word {0 1 2} {
    foreach level {0 1} {
      set west [[dict get $sram $level 0 $word] getBBox]
      set east [[dict get $sram $level 1 $word] getBBox]
      set channel [expr {[um [$east xMin]] - [um [$west xMax]]}]
      if {$channel <= 0 || $channel > 12.0} {
        fail [format "level %d w%d: the channel between the ways is %.2f um, at most 12" $level $word $channel]
      }
      if {[$west yMin] != [$east yMin]} {
        fail "level $level w$word: the two ways do not stand at one height"
      }
    }
    foreach way {0 1} {
      if {[[[dict get $sram 0 $way $word] getBBox] xMin] != [[[dict get $sram 1 $way $word] getBBox] xMin]} {
        fail "w$word way $way: the levels are not stacked in one column"
      }
    }
    set band [expr {[um [[[dict get $sram 1 0 $word] getBBox] yMin]] - [um [[[dict get $sram 0 0 $word] getBBox] yMax]]}]
    if {$band < 10.0} {
      fail [format "w%d: the band between the levels is %.2f um, at least 10" $word $band]
    }
    if {[[[dict get $sram 0 0 $word] getBBox] yMin] != [$core yMin]} {
      fail "w$word: level 0 does not stand on the south core edge"
    }
  }
} message
if {$message ne ""} {
  fail "SRAM arrangement incomplete: $message"
}

# KEEP-OUTS
# Macros do not overlap, back-to-back macros stand 2 um apart, and no row comes within the halo of a macro.
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$gap_x < 0 && $gap_y < 0} {
      fail "macros [$inst getName] and [$other getName] overlap"
    } elseif {$gap_y < 0 && $gap_x >= 0 && [um $gap_x] < 2.0} {
      fail [format "macros %s and %s are %.2f um apart, less than the 2 um halo" [$inst getName] [$other getName] \
        [um $gap_x]]
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo * $dbu && [$row_box xMax] > [$box xMin] - $halo * $dbu &&
        [$row_box yMin] < [$box yMax] + $halo * $dbu && [$row_box yMax] > [$box yMin] - $halo * $dbu} {
      fail "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}

# PINS
# Every signal pin is on the south edge on M5, and each word's lanes lie under its channel in lane order.
set lane_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          fail "supply pin $name is on $layer, supply pins are on M6"
        }
        continue
      }
      if {$layer ne "M5" || [$box yMin] != [$die yMin]} {
        fail "pin $name is on $layer at y [um [$box yMin]], signal pins are on M5 on the south edge"
      }
      if {[regexp {^request_lanes\[(\d+)\]$} $name -> lane]} {
        dict set lane_x $lane [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
foreach {word first last} {0 0 127 1 128 255 2 256 319} {
  if {[catch {
    set west [[dict get $sram 0 0 $word] getBBox]
    set east [[dict get $sram 0 1 $word] getBBox]
    set previous -1.0
    for {set lane $first} {$lane <= $last} {incr lane} {
      set x [dict get $lane_x $lane]
      if {$x < [um [$west xMax]] - 0.5 || $x > [um [$east xMin]] + 0.5} {
        fail "request_lanes\[$lane\] at x $x is not under the w$word channel"
        break
      }
      if {$x <= $previous} {
        fail "request_lanes\[$lane\] is out of lane order"
        break
      }
      set previous $x
    }
  } message]} {
    fail "lanes of w$word not checked: $message"
  }
}

# ROUTING LAYERS
# Signal routing does not exist yet, so the setting above and the supply wires stand for it.
set top [[[ord::get_db] getTech] findLayer M6]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        fail "supply wire of [$net getName] on [$layer getName], above M6"
        break
      }
    }
  }
}

# SCAN CHAINS
# Four chains run from scan_in[k] through SI and QN to scan_out[k], each on one clock, and together they hold
# every scan flop once. Every SE pin is driven from scan_enable.
proc driver_port {iterm pin} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm $pin]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
# The SI pins that a net reaches, through buffers such as the port and hold buffers.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI"} {
      lappend loads [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    }
  }
  return $loads
}

# Whether a net reaches the port, through buffers.
proc reaches_port {net bterm} {
  if {[lsearch -exact [$net getBTerms] $bterm] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $bterm]} {
        return 1
      }
    }
  }
  return 0
}

set lengths {}
for {set bit 0} {$bit < 4} {incr bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set clock ""
  set ended 0
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[reaches_port $net [$block findBTerm "scan_out\[$bit\]"]]} {
      set ended 1
    }
    if {[llength $next] > 1} {
      fail "chain $bit forks at net [$net getName]"
      break
    }
    if {![llength $next]} break
    set flop [lindex $next 0]
    set name [$flop getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      fail "chain $bit reaches $name twice or a cell that is no scan flop"
      break
    }
    dict set flops $name 1
    incr length
    set flop_clock [driver_port [$flop findITerm CLK] CLK]
    if {$clock eq ""} {
      set clock $flop_clock
    } elseif {$flop_clock ne $clock} {
      fail "chain $bit mixes clocks $clock and $flop_clock at $name"
    }
    if {[driver_port [$flop findITerm SE] A] ne "scan_enable"} {
      fail "SE of $name is not driven from scan_enable"
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $bit does not reach scan_out\[$bit\]"
  }
  if {$length == 0} {
    fail "chain $bit is empty"
  }
  lappend lengths $length
  puts "chain $bit: $length flops on $clock"
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}

# SPARES
# Every cell lies within SPARE_REACH of a spare cluster, whose place is the mean of its cells.
set clusters {}
set spare_area 0.0
foreach inst $cells {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    lassign [$inst getLocation] x y
    dict lappend clusters $index [um $x] [um $y]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set reach [dict get $settings SPARE_REACH]
set anchors {}
dict for {index points} $clusters {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict lappend anchors "[expr {int($x / $reach)}] [expr {int($y / $reach)}]" $x $y
}
set far 0
set worst 0.0
foreach inst $cells {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set nearest 1e9
  set i [expr {int($x / $reach)}]
  set j [expr {int($y / $reach)}]
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key "[expr {$i + $di}] [expr {$j + $dj}]"
      if {![dict exists $anchors $key]} continue
      foreach {ax ay} [dict get $anchors $key] {
        set nearest [expr {min($nearest, hypot($x - $ax, $y - $ay))}]
      }
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $reach} {
    incr far
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %d clusters, %.2f%% of cell area, farthest cell %.1f um" [dict size $clusters] $share $worst]
if {$far} {
  fail "$far cells lie farther than $reach um from a spare cluster"
}
if {$share < [dict get $settings SPARE_AREA_PCT]} {
  fail [format "spares are %.2f%% of the cell area, less than %s%%" $share [dict get $settings SPARE_AREA_PCT]]
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
