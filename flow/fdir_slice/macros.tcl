source [file join [file dirname [info script]] geometry.tcl]

# The level, way and word of each SRAM come from its instance name, in that order.
set index_pattern $::env(SRAM_INDEX_PATTERN)
set site_pitch 0.054
set placed 0

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp $index_pattern $name -> level way word]} {
    error "SRAM $name does not match SRAM_INDEX_PATTERN"
  }

  # Way 0 is mirrored so that its pins face way 1's across the channel.
  set x [dict get $::column_x $word]
  set orientation MY
  if {$way == 1} {
    set x [expr {floor(($x + $::sram_width + $::channel_width) / $site_pitch + 1e-6) * $site_pitch}]
    set orientation R0
  }
  set y [lindex $::level_y $level]

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr placed
}

if {$placed != 12} {
  error "placed $placed SRAMs, the slice has 12"
}
