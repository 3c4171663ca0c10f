set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram [[ord::get_db] findMaster fakeram_256x128]
set ::sram_width [expr {[$sram getWidth] / double($::dbu)}]
set ::sram_height [expr {[$sram getHeight] / double($::dbu)}]
set ::channel_width $::env(SLICE_CHANNEL)
set ::column_gap $::env(SLICE_COLUMN_GAP)
set ::level_band $::env(SLICE_LEVEL_BAND)

# Macro origins go on the site grid in x and on the M4 track grid in y, so every SRAM pin lies on an M4 track.
set site_pitch 0.054
set m4_pitch 0.048

# COLUMNS
# Three columns, one per word, from the west core edge. The w2 column stands in the middle, so its link select is
# equally short to the three level-1 columns. A column is two SRAMs wide with their pin channel between them.
set ::column_words {0 2 1}
set ::column_x {}
set x [expr {[$core xMin] / double($::dbu)}]
foreach word $::column_words {
  set x [expr {ceil($x / $site_pitch - 1e-6) * $site_pitch}]
  dict set ::column_x $word $x
  set x [expr {$x + 2 * $::sram_width + $::channel_width + $::column_gap}]
}
set ::strip_x [expr {$x - $::column_gap}]

# LEVELS
# Level 0 stands on the spine (south) edge and level 1 above it, past the band for the level-1 address.
set y [expr {[$core yMin] / double($::dbu)}]
set ::level_y [list [expr {ceil($y / $m4_pitch - 1e-6) * $m4_pitch}]]
set y [expr {[lindex $::level_y 0] + $::sram_height + $::level_band}]
lappend ::level_y [expr {ceil($y / $m4_pitch - 1e-6) * $m4_pitch}]

# Channel centre of each word's column, where its request lanes enter.
set ::channel_centre {}
dict for {word x} $::column_x {
  dict set ::channel_centre $word [expr {$x + $::sram_width + $::channel_width / 2.0}]
}
