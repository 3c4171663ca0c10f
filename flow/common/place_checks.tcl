set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINT NAMES
# The constraints are read again with every "not found" warning recorded, because the written SDC of the earlier
# stages has already dropped what matched nothing.
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_unchecked $id $message
}
read_sdc $::env(FLOW_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
foreach message $::unmatched {
  lappend failures "SDC: $message"
}

# ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops]} {
  lappend failures "check_setup reports unconstrained endpoints, unclocked registers, missing port delays or loops"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] &&
        [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# SUPPLY PINS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supply > 10} {
  lappend failures "[expr {$open_supply - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  # Cells are not on rows before legalization, so only the grid, the macros and the taps are checked here.
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "power grid of [$net getName]: $message"
  }
}

# VERDICT
# Every failure is listed, and the step stops so that CI fails.
if {[llength $failures]} {
  foreach failure $failures {
    puts "PLACE CHECK FAILED: $failure"
  }
  write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  error "[llength $failures] placement checks failed"
}
puts "Place checks passed: constraints, endpoints, macros and supply pins."
