set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own. Their clock pins come off the clock nets here
# and are fed from the register tree after CTS.
set ::sram_clocks {}

foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set port [lindex [$net getBTerms] 0]
  lappend ::sram_clocks [$inst getName] [expr {$port eq "" ? "" : [$port getName]}]
  $clock_pin disconnect
}
puts "Pre-CTS: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off the clock nets."

# CLOCK GATE SIZE
# The RTL's wrapper instantiates ICGx1, whose output slew at 300 registers made the gated branches late and
# uneven. CLOCK_GATE_CELL, where set, gives every clock gate a stronger master before the tree is built.
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  set resized 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr resized
    }
  }
  puts "Pre-CTS: $resized clock gates resized to $::env(CLOCK_GATE_CELL)."
  detailed_placement
}

# CLOCK ROOT
# With CLOCK_ROOT_BUFFER set, each clock port drives only a buffer at its pin, and the tree is built from that
# buffer's net. The port's driver then sees a short wire, not the route to the centre of the sinks.
if {[info exists ::env(CLOCK_ROOT_BUFFER)] && $::env(CLOCK_ROOT_BUFFER) ne ""} {
  set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
  set core [$block getCoreArea]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_name $port]]
      set port_net [$bterm getNet]
      set root_net [odb::dbNet_create $block "[$bterm getName]_root"]
      $root_net setSigType CLOCK
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
      }
      set buffer [odb::dbInst_create $block $root_master "[$bterm getName]_root_buffer"]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $root_net

      # The buffer goes just inside the core, in line with the pin.
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - [$root_master getWidth] / 2, [$core xMin]),
        [$core xMax] - [$root_master getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "Pre-CTS: [$bterm getName] drives the root buffer [$buffer getName]."
    }
  }
  detailed_placement
}
