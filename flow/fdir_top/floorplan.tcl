set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set margin $::env(SLICE_EDGE_MARGIN)
set slice_master [[ord::get_db] findMaster fdir_slice]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set spine_bottom [expr {$margin + $slice_height}]
set spine_top [expr {[$die yMax] / double($dbu) - $margin - $slice_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set centre [expr {[$die xMax] / double($dbu) / 2}]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]

# ROWS
# Standard cells go in the spine only. Rows beside and between the slices are removed, so the edge strips and the
# channels between slices carry only routes and the supply grid.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($spine_bottom * $dbu) || [$box yMax] > round($spine_top * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 3 "Removed $removed rows outside the spine, kept [llength [$block getRows]]."

# REGISTER BANKS
# The tuple registers (S1) sit at the west end of the spine by the tuple pins, the broadcast registers (S4) at its
# centre, halfway to every slice, and the result registers (S11) at the east end by the result pins. The ring
# registers take the north side of the centre, under the ring pins. Each bank is an inclusive region: its
# registers must stay inside, and other cells may join them.
proc bank {name cells x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    $group addInst $inst
    incr count
  }
  utl::info FLW 4 [format "Bank %s: %d registers in (%.1f %.1f) to (%.1f %.1f) um." $name $count $x1 $y1 \
    $x2 $y2]
}

set tuple_data [get_ports {tuple_key* tuple_tag* tuple_flags*}]
set s1 [get_fanout -from $tuple_data -endpoints_only -only_cells -flat]
bank s1_bank $s1 $west $spine_bottom [expr {$west + 15}] $spine_top

set slice_requests [get_pins -of_objects [get_cells -filter "ref_name == fdir_slice"] -filter "name =~ request_*"]
set s4 [get_fanin -to $slice_requests -startpoints_only -only_cells -flat]
bank s4_bank $s4 [expr {$centre - 15}] $spine_bottom [expr {$centre + 15}] $spine_middle

set s11 [get_fanin -to [get_ports result_*] -startpoints_only -only_cells -flat]
bank s11_bank $s11 [expr {$east - 10}] $spine_bottom $east $spine_top

set ring [get_cells u_ring.*]
bank ring_bank $ring [expr {$centre - 30}] $spine_middle [expr {$centre + 30}] $spine_top
