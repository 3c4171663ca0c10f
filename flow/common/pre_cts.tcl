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

  # Remember the registers that share the net, so the SRAM can join the leaf of its nearest one.
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] getMaster] ne [$inst getMaster]} {
      lappend registers [[$iterm getInst] getName]
    }
  }
  if {![llength $registers]} {
    error "SRAM [$inst getName] shares its clock net with no register"
  }
  lappend ::sram_clocks [$inst getName] $registers
  $clock_pin disconnect
}
puts "Pre-CTS: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off the clock nets."
