set hooks [file dirname [info script]]

# Placement regions only guide global placement. They go now, so that the buffers that repair and CTS add, which
# join no group, may sit anywhere.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file join $hooks spares.tcl]
source [file join $hooks scan_stitch.tcl]
global_connect
source [file join $hooks place_checks.tcl]
set ::summary_stage 3_3_place_gp
source [file join $hooks reports.tcl]
