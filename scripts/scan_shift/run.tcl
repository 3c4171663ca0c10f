set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set design $::env(SHIFT_DESIGN)
set work [file normalize $::env(SHIFT_WORK)]
file mkdir $work

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc run {log args} {
  if {[catch {exec {*}$args >& $log}]} {
    fail "[lindex $args 0] failed, see $log"
  }
}

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# INPUTS
# The top is simulated with the slice netlist inside every slice instance.
set netlists {}
set levels [list $design]
if {$design eq "fdir_top"} {
  lappend levels fdir_slice
}
foreach level $levels {
  set prefix [expr {$level eq $design ? "SHIFT" : "SHIFT_SLICE"}]
  foreach kind {NETLIST REPORT} {
    set path $::env(${prefix}_$kind)
    if {![file isfile $path]} {
      fail "$level: no file $path"
    }
    dict set inputs $level $kind [file normalize $path]
  }
  lappend netlists [dict get $inputs $level NETLIST]
  dict set texts $level [slurp [dict get $inputs $level NETLIST]]
}

# CELL MODELS
# Combinational cells and flops come from the SS Liberty of the three threshold voltages. Liberty gives the ICG
# as a state table, which Yosys skips, so it gets the latch model below. Tap, filler and decap cells have no pins.
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2\[12\]*.lib*]
run $work/cells.log yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/cells.v"
set modeled [regexp -all -line -inline {^module (\S+)\(} [slurp $work/cells.v]]
set modeled [concat [lmap {line name} $modeled {set name}] fakeram_256x128 fdir_slice]

set masters {}
dict for {level text} $texts {
  foreach {line master} [regexp -all -line -inline {^\s*(\w+)\s+\S+\s*\(} $text] {
    dict set masters $master 1
  }
}
set extra [open $work/extra_cells.v w]
foreach master [dict keys $masters] {
  if {$master in $modeled || $master in {module input output wire assign}} continue
  if {[string match ICG* $master]} {
    puts $extra "module $master (GCLK, ENA, SE, CLK);"
    puts $extra "  output GCLK;"
    puts $extra "  input ENA, SE, CLK;"
    puts $extra "  reg enable;"
    puts $extra "  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;"
    puts $extra "  assign GCLK = CLK & enable;"
    puts $extra "endmodule"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    puts $extra "module $master ();\nendmodule"
  } else {
    close $extra
    fail "no simulation model for $master"
  }
}
close $extra

# EXPECTED CHAINS
# The flow's chain report gives each chain's length. At the top, chain 4s + k is chain k of slice s.
foreach level $levels {
  set lengths {}
  foreach {line chain length} [regexp -all -line -inline {^chain (\d+) clock \S+ length (\d+)$} \
      [slurp [dict get $inputs $level REPORT]]] {
    dict set lengths $chain $length
  }
  dict set expected $level $lengths
  dict set flops $level [regexp -all -line {^\s*SDFH\w+\s} [dict get $texts $level]]
}
if {![regexp -line {^\s*output \[(\d+):0\] scan_out;} [dict get $texts $design] -> last]} {
  fail "$design: no scan_out port in the netlist"
}
set chains [expr {$last + 1}]
set lengths {}
set total_flops [dict get $flops $design]
if {$design eq "fdir_top"} {
  set slices [regexp -all -line {^\s*fdir_slice\s} [dict get $texts $design]]
  set total_flops [expr {$total_flops + $slices * [dict get $flops fdir_slice]}]
  set slice_lengths [dict get $expected fdir_slice]
  set slice_chains [dict size $slice_lengths]
  for {set chain 0} {$chain < $slices * $slice_chains} {incr chain} {
    dict set lengths $chain [dict get $slice_lengths [expr {$chain % $slice_chains}]]
  }
}
set lengths [dict merge $lengths [dict get $expected $design]]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain is missing from the chain reports"
  }
}
set listed [tcl::mathop::+ {*}[dict values $lengths]]
if {$listed != $total_flops} {
  fail "the chain reports list $listed flops, the netlists hold $total_flops"
}

# SIMULATION
set cycles [expr {[tcl::mathfunc::max {*}[dict values $lengths]] + 128}]
set defines [expr {$design eq "fdir_top" ? "-DSCAN_TOP" : ""}]
run $work/compile.log iverilog -g2012 -o $work/shift.vvp -s scan_shift_tb {*}$defines \
  -Pscan_shift_tb.CHAINS=$chains -Pscan_shift_tb.CYCLES=$cycles $work/cells.v $work/extra_cells.v \
  $root/tb/fakeram_256x128.sv {*}$netlists $here/scan_shift_tb.sv
run $work/shift.log vvp -n $work/shift.vvp
set log [slurp $work/shift.log]

# RESULT
set failures 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [dict get $lengths $chain]
  if {[regexp -line "^CHAIN $chain LENGTH (\\d+) POLARITY (\\w+)$" $log -> measured polarity]} {
    set status [expr {$measured == $length && $polarity eq "ok" ? "ok" : "FAIL"}]
    puts [format "chain %2d: %4d flops listed, pattern out after %4d cycles, polarity %s, %s" $chain $length \
      $measured $polarity $status]
  } else {
    set status FAIL
    puts [format "chain %2d: %4d flops listed, pattern never comes out, FAIL" $chain $length]
  }
  if {$status ne "ok"} {
    incr failures
  }
}
puts "FIGURE scan_chains $chains"
puts "FIGURE scan_flops $total_flops"
puts "FIGURE scan_longest_chain [tcl::mathfunc::max {*}[dict values $lengths]]"
if {$failures} {
  puts "FAIL $failures of $chains chains"
  exit 1
}
puts PASS
