# SLICE PLACEMENT
# Slices 0 to 3 form the north row and 4 to 7 the south row, west to east, so that slices s and s + 4 face each
# other across the spine as the column merge expects. The south row is mirrored (MX) to turn its pins to the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set margin $::env(SLICE_EDGE_MARGIN)
set spacing $::env(SLICE_SPACING)

set slice_master [[ord::get_db] findMaster fdir_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} continue
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice]} {
    utl::error FLW 301 "Cannot read the slice number of [$inst getName]."
  }
  set column [expr {$slice % 4}]
  set x [expr {$margin + $column * ($slice_width + $spacing)}]
  if {$slice < 4} {
    set y [expr {$die_height - $margin - $slice_height}]
    set orientation R0
  } else {
    set y $margin
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  utl::error FLW 302 "Placed $placed slices, expected 8."
}
