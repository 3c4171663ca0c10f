# PORT BANKS
# The specification (section Clocking) requires the S1 bank behind the tuple inputs and the S14 bank behind the
# result outputs each to arrive within 30 ps of the mean core-clock arrival, from which the port budgets count.
# The sign-off's clock check holds the registers on port paths to 5% of the period (40 ps at 1.25 GHz), so this
# script measures the specification's bound on the top's database, one corner a session. The mean and each
# register's arrival (midway between its early and late latency) are taken as the port budgets take them, by
# ::clock_arrival::measure of the sign-off's SDC helper, which the top's SDC sources.
#
# Inputs: BANKS_ODB, BANKS_SPEF (empty before routing: the wires are then estimated from the placement),
# BANKS_LIBRARIES (one corner), BANKS_SDC, BANKS_CORNER (a label), BANKS_LIMIT_PS (30 unless set).
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set limit [expr {[info exists ::env(BANKS_LIMIT_PS)] ? $::env(BANKS_LIMIT_PS) : 30.0}]
source [file join [file dirname [info script]] timed_database.tcl]
::read_timed_database $::env(BANKS_ODB) $::env(BANKS_LIBRARIES) $::env(BANKS_SPEF) $::env(BANKS_SDC)
if {[info commands ::clock_arrival::measure] eq ""} {
  fail "the SDC did not source the sign-off's SDC helper"
}

lassign [::clock_arrival::measure core_clk] name pins means
if {![dict size $means]} {
  fail "core_clk has no built tree or reaches no register"
}
if {[dict size $means] != 1} {
  fail "[dict size $means] corners loaded; run one corner a session"
}
set corner [lindex [dict keys $means] 0]
set mean [dict get $means $corner]
puts [format "MEAN core_clk %s: %.1f ps over %d registers" $::env(BANKS_CORNER) [expr {$mean * 1e12}] [dict size $pins]]

# BANKS
# S1: the registers that the tuple inputs reach. S14: the registers that drive the result outputs.
set banks [list \
  S1 [get_cells -of_objects [get_fanout -from [get_ports tuple_*] -endpoints_only -flat]] \
  S14 [get_cells -of_objects [get_fanin -to [get_ports result_*] -startpoints_only -flat]]]
set failed 0
foreach {bank cells} $banks {
  set worst 0.0
  set worst_name ""
  set low 1e30
  set high -1e30
  set count 0
  foreach cell $cells {
    set found 0
    foreach pin [get_pins -of_objects $cell] {
      if {![dict exists $pins $pin]} continue
      set offset [expr {([dict get $pins $pin $corner] - $mean) * 1e12}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name [get_full_name $pin]
      }
      set found 1
    }
    incr count $found
  }
  if {!$count} {
    fail "bank $bank: no register with a core_clk arrival"
  }
  set verdict [expr {abs($worst) <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "BANK %s %s: %d registers from %+.1f to %+.1f ps of the mean, worst %+.1f ps at %s, limit %.0f ps: %s" \
    $bank $::env(BANKS_CORNER) $count $low $high $worst $worst_name $limit $verdict]
}
if {$failed} {
  fail "$failed of 2 banks beyond $limit ps of the mean at $::env(BANKS_CORNER)"
}
puts "PASS both banks within $limit ps of the mean at $::env(BANKS_CORNER)"
