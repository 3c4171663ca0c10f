# RESERVED REVISION B CLUSTER
# Revision B gates the S14 hit select with the flags and may not resize anything, so x2 gates in SLVT are set
# aside next to the register that drives the hit select. Their inputs sit on the cluster's own low tie.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set drivers {}
foreach inst [$block getInsts] {
  if {[regexp {^(hit_select|merged_hit)\$} [$inst getName]]} {
    lappend drivers $inst
  }
}
if {[llength $drivers] != 1} {
  utl::error FLW 310 "Expected one hit select register, found [llength $drivers]."
}
set driver [lindex $drivers 0]
lassign [$driver getLocation] driver_x driver_y

set low [odb::dbNet_create $block revision_b_spare_low]
set held [list $low]
set offset [[$driver getMaster] getWidth]
foreach {role cell} {tie_low TIELOx1 and2 AND2x2 nand2 NAND2x2 nor2 NOR2x2 inv INVx2} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  set inst [odb::dbInst_create $block $master revision_b_spare_$role]
  $inst setLocation [expr {$driver_x + $offset}] $driver_y
  $inst setPlacementStatus PLACED
  incr offset [$master getWidth]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "L"} {
      $iterm connect $low
    }
  }
  lappend held $inst
}

global_connect
foreach object $held {
  $object setDoNotTouch 1
}
utl::info FLW 311 [format "Revision B cluster placed beside %s at (%.2f, %.2f) um." [$driver getName] \
  [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
