read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale [expr {[info exists ::env(PICTURE_SCALE)] ? $::env(PICTURE_SCALE) : 4.0}]
set die [$block getDieArea]
set width [expr {int([$die dx] * $scale / $dbu) + 1}]
set height [expr {int([$die dy] * $scale / $dbu) + 1}]

# CANVAS
# The picture is drawn here rather than by save_image, which needs a display that the build machines lack. Each
# row is one byte string, three bytes a pixel, row 0 at the top.
set white [binary format c3 {-1 -1 -1}]
set rows [lrepeat $height [string repeat $white $width]]

proc ::paint {x0 y0 x1 y1 color} {
  upvar #0 rows rows width width height height scale scale dbu dbu
  set left [expr {max(0, int($x0 * $scale / $dbu))}]
  set right [expr {min($width - 1, int($x1 * $scale / $dbu))}]
  set bottom [expr {max(0, int($y0 * $scale / $dbu))}]
  set top [expr {min($height - 1, int($y1 * $scale / $dbu))}]
  if {$right < $left || $top < $bottom} return
  set fill [string repeat [binary format c3 $color] [expr {$right - $left + 1}]]
  for {set y $bottom} {$y <= $top} {incr y} {
    set row [expr {$height - 1 - $y}]
    lset rows $row [string replace [lindex $rows $row] [expr {3 * $left}] [expr {3 * $right + 2}] $fill]
  }
}

# SHAPES
# Macros grey, flops blue, clock gates purple, clock and SRAM clock buffers orange, spares red, other logic green,
# signal pins black.
set core [$block getCoreArea]
::paint [$die xMin] [$die yMin] [$die xMax] [$die yMax] {-21 -21 -21}
::paint [$core xMin] [$core yMin] [$core xMax] [$core yMax] {-6 -6 -6}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    set color {-106 -106 -96}
  } elseif {[string match TAPCELL* $cell] || [regexp {^(FILLER|DECAP)} $cell]} {
    continue
  } elseif {[string match spare_* $name]} {
    set color {-36 30 30}
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|sram_clock_buffer|clock_gate_delay)} $name]} {
    set color {-16 -106 0}
  } elseif {[string match ICG* $cell]} {
    set color {-96 0 -96}
  } elseif {[string match SDFH* $cell]} {
    set color {40 90 -56}
  } else {
    set color {60 -86 80}
  }
  set box [$inst getBBox]
  ::paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      ::paint [expr {[$box xMin] - $dbu / 8}] [$box yMin] [expr {[$box xMax] + $dbu / 8}] [expr {[$box yMax] + $dbu}] {0 0 0}
    }
  }
}

# PNG
proc ::chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set raw ""
foreach row $rows {
  append raw \x00 $row
}
set png [binary format a8 "\x89PNG\r\n\x1a\n"]
append png [::chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [::chunk IDAT [zlib compress $raw 9]] [::chunk IEND ""]
set file [open $::env(PICTURE_PNG) wb]
puts -nonewline $file $png
close $file
puts "Picture: $::env(PICTURE_PNG), $width x $height, [string length $png] bytes."
