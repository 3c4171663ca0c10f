# SPINE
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
utl::info FLW 303 "Removed $removed rows outside the spine, kept [llength [$block getRows]]."

# REGISTER BANKS
# Each pipeline stage's registers sit where their wires go, as an inclusive region: the registers must stay inside,
# and other cells may join them. The regions do not overlap, since the global placer diverged where they did.
# - S1 registers, the tuple's and the engine beat's lanes with their select registers, and the engine's state,
#   which tuple_valid steers, at the west end by the tuple pins.
# - The hash stages (S2, S3), the engine's beat registers, which feed the S1 lane select, and the command fields
#   that the beats carry, in the west part.
# - Each column's copy of the broadcast (S5) in the south half under its slices' request pins, and its column merge
#   (S11) in the north half under their response pins.
# - The broadcast registers (S4), halfway to every column, the engine's capture of the search statuses, which its
#   target logic combines from all eight slices, and the engine settings that the results read (the miss queue),
#   which the host writes from the west, in the south half of the centre.
# - Ring registers in the north half of the centre, under the ring pins.
# - Result registers (S14) at the east end by the result pins, with the final merge and the side-band's last
#   stage (S13) that feed them, which keeps the hit select short for revision B.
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
    if {[[$inst getMaster] isBlock] || [dict exists $::banked $inst]} continue
    dict set ::banked $inst $name
    $group addInst $inst
    incr count
  }
  if {$count == 0} {
    utl::error FLW 305 "Bank $name has no registers."
  }
  utl::info FLW 304 [format "Bank %s: %d registers in (%.1f %.1f) to (%.1f %.1f) um." $name $count $x1 $y1 \
    $x2 $y2]
}

# The x span of a list of pins, in microns
proc pin_span {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap pin $pins { lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1 }]
  return [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]]
}

# A register joins the first bank that claims it.
set ::banked {}
# The hash bank ends 100 um from the west edge. Up to top-r15 it ended at 130 um, and column 0's request bank, which
# starts where it ends, had 41 um of the 140 um that its slices' request pins span, against 148 um for the other
# columns: its 338 registers, the broadcast's repeaters and 2 x 322 wires to the pins met there, and 7,338 of the
# 8,671 markers left after the detailed router's sixth pass on top-r15 lay in that corner (x 150 to 200 um). At
# 100 um the request bank gets 71 um.
set hash_end [expr {$west + 100}]
set centre_west [expr {$centre - 35}]
set centre_east [expr {$centre + 20}]
set ring_west [expr {$centre - 7}]

set s1 [get_fanout -from [get_ports tuple_*] -endpoints_only -only_cells -flat]
set partials [get_pins -of_objects [get_cells u_crc32.partial*] -filter "name == D"]
lappend s1 {*}[get_fanin -to $partials -startpoints_only -only_cells -flat]
bank s1_bank $s1 $west $spine_bottom [expr {$west + 15}] $spine_top

# The key lanes that the hash stages only carry (s2_lanes, s3_lanes) stay out of every bank: they run from S1 to the
# broadcast in the centre, and inside the hash bank the placer packed 632 of them against its east edge, at 93% of
# a 10 um strip, where the detailed router's last violations stayed (top-r13). Free, they can spread along the way.
# The command fields (key, filter ID, queue) are in the hash bank with the engine's beat registers, their loads.
# top-r17 gave them a bank of their own in the north half east of the hash bank, because on top-r16 the placer had
# packed 29 command key registers and 21 CRC partial registers against the hash bank's east edge, in one 10 um tile
# at 0.73 of cell area. That bank pulled the engine's beat logic east: on top-r17, 242 of the 511 setup misses at
# sign-off ran from the engine's state at the west end to its beat lanes (-95.7 ps at SS), where the same floorplan
# without that bank had met setup at global route (+0.1 ps, the trial after top-r16). Since the placer now spreads
# to the end without the regions, a tile at 0.73 is below top-r17's densest (0.80), which routed clean.
set hash [get_cells {s2_* s3_* u_crc32.* u_engine.beat_* u_command_port.command_*} \
  -filter "name !~ s2_lanes* && name !~ s3_lanes*"]
bank hash_bank $hash [expr {$west + 15}] $spine_bottom $hash_end $spine_top

set requests {}
set responses {}
foreach slice [get_cells -filter "ref_name == fdir_slice"] {
  regexp {\[(\d+)\]} [get_full_name $slice] -> number
  set column [expr {$number % 4}]
  dict lappend requests $column {*}[get_pins -of_objects $slice -filter "name =~ request_*"]
  dict lappend responses $column {*}[get_pins -of_objects $slice -filter "name =~ response_*"]
}

set s5 {}
dict for {column pins} $requests {
  set copy [get_fanin -to $pins -startpoints_only -only_cells -flat]
  lappend s5 {*}$copy
  lassign [pin_span $pins] x1 x2
  if {$x1 < $centre} {
    set x1 [expr {max($x1 - 5, $hash_end)}]
    set x2 [expr {min($x2 + 5, $centre_west)}]
  } else {
    set x1 [expr {max($x1 - 5, $centre_east)}]
    set x2 [expr {$x2 + 5}]
  }
  bank request_${column}_bank $copy $x1 $spine_bottom $x2 $spine_middle
}

set engine_status {}
set merges {}
dict for {column pins} $responses {
  foreach cell [get_fanout -from $pins -endpoints_only -only_cells -flat] {
    if {[string match u_engine.* [get_full_name $cell]]} {
      lappend engine_status $cell
    } else {
      dict lappend merges $column $cell
    }
  }
}

set s12 [get_fanin -to [get_ports result_*] -startpoints_only -only_cells -flat]
set s11 {}
set engine_settings {}
foreach cell [get_fanin -to [get_pins -of_objects $s12 -filter "name == D"] -startpoints_only -only_cells -flat] {
  if {[string match u_engine.* [get_full_name $cell]]} {
    lappend engine_settings $cell
  } else {
    lappend s11 $cell
  }
}

set s4 [get_fanin -to [get_pins -of_objects $s5 -filter "name == D"] -startpoints_only -only_cells -flat]
bank s4_bank [concat $s4 $engine_status $engine_settings] $centre_west $spine_bottom $centre_east $spine_middle

dict for {column cells} $merges {
  lassign [pin_span [dict get $responses $column]] x1 x2
  if {$x1 < $centre} {
    set x2 [expr {min($x2 + 5, $ring_west)}]
  } else {
    set x2 [expr {$x2 + 5}]
  }
  bank response_${column}_bank $cells [expr {$x1 - 5}] $spine_middle $x2 $spine_top
}

set ring [get_cells u_ring.*]
bank ring_bank $ring $ring_west $spine_middle [expr {$centre + 53}] $spine_top

bank result_bank [concat $s12 $s11] [expr {$east - 10}] $spine_bottom $east $spine_top
