set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/${::summary_stage}_summary.txt w]

# TIMING
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts $summary [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# CELLS
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set by_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  dict incr by_vt [lindex [split [$master getName] _] end]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $summary [format "cells %d scan_flops %d cell_area_um2 %.1f macro_area_um2 %.1f utilization_pct %.2f" $cells \
  $flops $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $by_vt {
  puts $summary [format "vt %s cells %d share_pct %.1f" $vt $count [expr {100.0 * $count / $cells}]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/${::summary_stage}_setup_paths.txt
puts "Summary in $::env(REPORTS_DIR)/${::summary_stage}_summary.txt"
