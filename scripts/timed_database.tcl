# A level's database timed in one corner, for the project's own checks: the Liberty files of that corner, the
# database, its SPEF or (with an empty SPEF setting, before routing) wires estimated from the placement, and the SDC
# of one mode with the tree taken as built where the database has clock buffers. A missing file fails.
set ::timed_database_dir [file dirname [file normalize [info script]]]

proc ::read_timed_database {odb libraries spef sdc} {
  foreach path [concat $odb $sdc $libraries $spef] {
    if {![file isfile $path]} {
      fail "no file $path"
    }
  }
  suppress_message STA 1212
  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb
  if {$spef ne ""} {
    read_spef $spef
  } else {
    if {![info exists ::env(PLATFORM_DIR)]} {
      set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    }
    source [file join $::timed_database_dir .. flow common set_rc.tcl]
    estimate_parasitics -placement
    puts "NOTE no SPEF, so the wires are estimated from the placement"
  }
  # FDIR_TIME_SHIFT_PATHS is the flow's setting for its hold repair. Without it, functional mode holds the scan
  # controls low.
  unset -nocomplain ::env(FDIR_TIME_SHIFT_PATHS)
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  read_sdc $sdc
}
