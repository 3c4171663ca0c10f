source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] reroute.tcl]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_limit 30
set reach 30.0

# PACKAGE VALUES
# The STATUS address and the insert and done codes are read from the frozen package, not typed again.
set package [open [file join [file dirname [info script]] .. .. rtl fdir_pkg.sv]]
set package_text [read $package]
close $package
foreach {name variable} {REG_STATUS status_address CMD_INSERT insert_code RESULT_DONE done_code} {
  if {![regexp "localparam logic \\\[\\d+:0\\\] $name = \\d+'(\[dh\])(\[0-9a-fA-F\]+);" $package_text -> base digits]} {
    error "revision B: no $name in fdir_pkg.sv"
  }
  set $variable [expr {$base eq "h" ? "0x$digits" : $digits}]
}

# BOOLEAN FUNCTIONS
# Nets are matched by their function of the register outputs and ports, held as reduced ordered decision diagrams.
# Node 0 and 1 are the constants.
set ::bdd_count 1
set ::bdd_variables 0

proc ::bdd_level {f} {
  expr {$f < 2 ? 1 << 30 : $::bdd_var($f)}
}

proc ::bdd_node {var low high} {
  if {$low == $high} {
    return $low
  }
  set key "$var,$low,$high"
  if {![info exists ::bdd_unique($key)]} {
    set node [incr ::bdd_count]
    set ::bdd_var($node) $var
    set ::bdd_low($node) $low
    set ::bdd_high($node) $high
    set ::bdd_unique($key) $node
  }
  return $::bdd_unique($key)
}

proc ::bdd_ite {f g h} {
  if {$f < 2} {
    return [expr {$f ? $g : $h}]
  }
  if {$g == $h} {
    return $g
  }
  if {$g == 1 && $h == 0} {
    return $f
  }
  set key "$f,$g,$h"
  if {[info exists ::bdd_memo($key)]} {
    return $::bdd_memo($key)
  }
  set top [expr {min([::bdd_level $f], [::bdd_level $g], [::bdd_level $h])}]
  foreach name {f g h} {
    set node [set $name]
    if {[::bdd_level $node] == $top} {
      set ${name}0 $::bdd_low($node)
      set ${name}1 $::bdd_high($node)
    } else {
      set ${name}0 $node
      set ${name}1 $node
    }
  }
  set result [::bdd_node $top [::bdd_ite $f0 $g0 $h0] [::bdd_ite $f1 $g1 $h1]]
  set ::bdd_memo($key) $result
  return $result
}

proc ::bdd_not {f} {
  ::bdd_ite $f 0 1
}

proc ::bdd_and {args} {
  set result 1
  foreach f $args {
    set result [::bdd_ite $result $f 0]
  }
  return $result
}

proc ::bdd_or {args} {
  set result 0
  foreach f $args {
    set result [::bdd_ite $result 1 $f]
  }
  return $result
}

proc ::bdd_xor {f g} {
  ::bdd_ite $f [::bdd_not $g] $g
}

proc ::bdd_support {f} {
  set support {}
  set stack [list $f]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$node < 2 || [info exists seen($node)]} continue
    set seen($node) 1
    dict set support $::bdd_var($node) 1
    lappend stack $::bdd_low($node) $::bdd_high($node)
  }
  return [dict keys $support]
}

# CELL FUNCTIONS
# A cell output's Liberty function as a truth table over its inputs. A cell without one (a flop, a clock gate, a
# macro) cuts the logic, and its outputs become variables.
proc ::cell_table {master pin} {
  set key "$master/$pin"
  if {[info exists ::cell_tables($key)]} {
    return $::cell_tables($key)
  }
  set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
  set function [expr {$port eq "" ? "" : [$port function]}]
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]]
  if {$function eq "" || [llength $inputs] > 10} {
    set ::cell_tables($key) {}
    return {}
  }
  set rows [expr {1 << [llength $inputs]}]
  set ones [expr {(1 << $rows) - 1}]
  set index 0
  foreach input $inputs {
    set pattern 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $index) & 1} {
        set pattern [expr {$pattern | (1 << $row)}]
      }
    }
    set value($input) $pattern
    incr index
  }
  set text [string map {! ~ * & + |} $function]
  regsub -all {\m([A-Za-z_]\w*)\M} $text {$value(\1)} text
  regsub -all {\m1\M} $text $ones text
  set ::cell_tables($key) [list $inputs [expr "($text) & $ones"]]
  return $::cell_tables($key)
}

proc ::bdd_table {table inputs} {
  if {![llength $inputs]} {
    return [expr {$table & 1}]
  }
  set half [expr {1 << ([llength $inputs] - 1)}]
  set low [::bdd_table [expr {$table & ((1 << $half) - 1)}] [lrange $inputs 0 end-1]]
  set high [::bdd_table [expr {$table >> $half}] [lrange $inputs 0 end-1]]
  return [::bdd_ite [lindex $inputs end] $high $low]
}

proc ::combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![llength [::cell_table [$master getName] [[$iterm getMTerm] getName]]]} {
      return 0
    }
  }
  return 1
}

# NET FUNCTIONS
# The function of a net, with some nets replaced by given functions. Results are kept for each replacement set until
# the netlist changes.
proc ::variable_of {net} {
  if {![info exists ::net_variable($net)]} {
    set ::net_variable($net) [::bdd_node [incr ::bdd_variables] 0 1]
  }
  return $::net_variable($net)
}

proc ::net_function {net {forced {}}} {
  set key [string map {" " ,} $forced]
  if {![info exists ::function_sets($key)]} {
    set ::function_sets($key) ::functions_[incr ::function_set_count]
  }
  upvar #0 $::function_sets($key) known
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    if {[info exists known($current)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[dict exists $forced $current]} {
      set known($current) [dict get $forced $current]
      continue
    }
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || ![::combinational [$driver getInst]]} {
      set known($current) [::variable_of $current]
      continue
    }
    set inst [$driver getInst]
    lassign [::cell_table [[$inst getMaster] getName] [[$driver getMTerm] getName]] inputs table
    set arguments {}
    set pending {}
    foreach input $inputs {
      set input_net [[$inst findITerm $input] getNet]
      if {$input_net eq "NULL"} {
        error "revision B: [$inst getName]/$input is unconnected"
      }
      if {[info exists known($input_net)]} {
        lappend arguments $known($input_net)
      } else {
        lappend pending $input_net
      }
    }
    if {[llength $pending]} {
      lappend stack {*}$pending
      continue
    }
    set known($current) [::bdd_table $table $arguments]
  }
  return $known($net)
}

proc ::forget_functions {{forced ""}} {
  foreach key [expr {$forced eq "" ? [array names ::function_sets] : [list [string map {" " ,} $forced]]}] {
    if {[info exists ::function_sets($key)]} {
      unset -nocomplain $::function_sets($key)
      unset ::function_sets($key)
    }
  }
}

# The nets in the combinational fan-in of the given nets.
proc ::cone {nets} {
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![::combinational [$driver getInst]]} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return [dict keys $seen]
}

# The register inputs and ports in the combinational fan-out of the given pins.
proc ::fanout_endpoints {iterms} {
  set endpoints {}
  set seen {}
  while {[llength $iterms]} {
    set next {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![::combinational $inst]} {
        dict set endpoints $iterm 1
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
          dict set endpoints $net 1
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend next $load
          }
        }
      }
    }
    set iterms $next
  }
  return [dict keys $endpoints]
}

# DATABASE QUERIES
# Registers go by their RTL names, without the escapes and the $_DFF suffix that synthesis gave them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set ::registers([regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]) $inst
  }
}

proc ::register {name} {
  if {![info exists ::registers($name)]} {
    error "revision B: no register $name"
  }
  return $::registers($name)
}

proc ::pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "revision B: [$inst getName]/$pin is unconnected"
  }
  return $net
}

# The value of a register, from its QN pin.
proc ::stored {name} {
  ::bdd_not [::variable_of [::pin_net [::register $name] QN]]
}

proc ::center {object} {
  if {[string match *dbNet $object]} {
    set object [[$object getFirstOutput] getInst]
  }
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}

proc ::distance {a b} {
  lassign [::center $a] ax ay
  lassign [::center $b] bx by
  expr {hypot($ax - $bx, $ay - $by)}
}

# The driven nets among the candidates that pass the test (a command prefix given the net's function), nearest to
# the place given first.
proc ::find_nets {place candidates test} {
  set found {}
  foreach net $candidates {
    if {[$net getFirstOutput] eq "NULL"} continue
    if {[{*}$test [::net_function $net]]} {
      lappend found [list $net [::distance $place $net]]
    }
  }
  return [lmap item [lsort -real -index 1 $found] {lindex $item 0}]
}

proc ::equals {target f} {
  expr {$f == $target}
}

proc ::equals_where {care target f} {
  expr {[::bdd_and $f $care] == $target}
}

proc ::first {nets what} {
  if {![llength $nets]} {
    error "revision B: no net found for $what"
  }
  return [lindex $nets 0]
}

# EDITS
# Every net whose pins change is kept for routing, under the change that touched it. Spare cells and their tie
# nets are dont_touch, which is lifted for the edit and set again after it.
proc ::attach {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set nets [expr {$old eq "NULL" ? [list $net] : [list $old $net]}]
  set held [lmap object [concat $inst $nets] {$object isDoNotTouch}]
  foreach object [concat $inst $nets] {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object [concat $inst $nets] flag $held {
    $object setDoNotTouch $flag
  }
  foreach touched $nets {
    dict set ::touched($::change) $touched 1
  }
}

proc ::new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "revision B: net $name exists already"
  }
  return $net
}

# A spare gate takes the given nets on the named inputs and drives a new net.
proc ::gate {spare pins name} {
  dict for {pin net} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "revision B: [$spare getName] has no pin $pin"
    }
    ::attach $iterm $net
  }
  set output [::new_net $name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      ::attach $iterm $output
    }
  }
  lappend ::used($::change) $spare
  return $output
}

# SPARE CLUSTERS
# Each cluster's flops hang on the clock of its region. A cluster goes by the place of its flop0.
proc ::clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inputs [lmap pin [[$driver getInst] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1} {
      set inputs [lmap pin $inputs { expr {[[$pin getMTerm] getName] eq "CLK" ? $pin : [continue]} }]
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop0$} [$inst getName] -> index]} {
    dict lappend clusters [::clock_port [$inst findITerm CLK]] $inst
  }
}

# The clusters of a clock within reach of the given registers, nearest first, as index and distance.
proc ::clusters_near {clock registers} {
  set near {}
  if {[dict exists $::clusters $clock]} {
    foreach flop [dict get $::clusters $clock] {
      regexp {^spare_(\d+)_} [$flop getName] -> index
      set distance [tcl::mathfunc::min {*}[lmap register $registers {::distance $flop $register}]]
      if {$distance <= $::reach} {
        lappend near [list $index $distance]
      }
    }
  }
  return [lsort -real -index 1 $near]
}

# CHANGE 1: FORCED MISS
# The hit register has QN only, so its loads read the inverted hit. They move to the inverted gated hit, the hit
# register's QN OR'ed with the AND of the two flags. The flags' registers have QN only too, so that AND is a NOR2 of
# their outputs. The reserved cluster's NOR2 and INV, SLVT x2 beside the hit register, take the hit. The flags' NOR2
# comes from the nearest core clock cluster. The reserved cells alone could form the term only from the result
# flags' inputs, which carry valid as well: on the top's placement that cost 267 ps of setup at the S14 registers,
# against 118 ps this way.
set change 1
set hit [::register merged_hit]
set stage 0
foreach name [array names ::registers {side_flags\[*\]\[0\]}] {
  regexp {^side_flags\[(\d+)\]} $name -> index
  set stage [expr {max($stage, $index)}]
}
set flag_registers [list [::register side_flags\[$stage\]\[0\]] [::register side_flags\[$stage\]\[1\]]]
set reserved {}
foreach role {nor2 inv} {
  set spare [$block findInst revision_b_spare_$role]
  if {$spare eq "NULL"} {
    error "revision B: the reserved cluster has no revision_b_spare_$role"
  }
  dict set reserved $role $spare
}
set flags_cluster [lindex [::clusters_near core_clk $flag_registers] 0]
set flags_nor [$block findInst "spare_[lindex $flags_cluster 0]_nor2"]
if {![llength $flags_cluster] || $flags_nor eq "NULL"} {
  error "revision B: no core clock spare NOR2 within $reach um of the flag registers"
}

# Scan inputs and scan-out buffers stay on the register's own QN.
set hit_n [::pin_net $hit QN]
set hit_loads {}
foreach iterm [$hit_n getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
  set scan_out 0
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach bterm [[$output getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          set scan_out 1
        }
      }
    }
  }
  if {!$scan_out} {
    lappend hit_loads $iterm
  }
}
if {![llength $hit_loads]} {
  error "revision B: merged_hit drives no logic"
}

# Expected result registers: revision A's functions with the hit gated as the RTL gates it
set fragment [::bdd_and {*}[lmap register $flag_registers {::bdd_not [::variable_of [::pin_net $register QN]]}]]
set gated [list $hit_n [::bdd_or [::variable_of $hit_n] $fragment]]
set hit_endpoints {}
foreach endpoint [::fanout_endpoints $hit_loads] {
  set net [expr {[string match *dbNet $endpoint] ? $endpoint : [$endpoint getNet]}]
  lappend hit_endpoints [list $net [::net_function $net $gated]]
}

# CHANGE 2: INSERT-FAILED FLAG
set change 2
set status {}
foreach name [array names ::registers u_ring.u_registers.status_*] {
  lappend status $::registers($name)
}
set ring_clusters [::clusters_near ring_clk $status]
set pool {}
foreach cluster $ring_clusters {
  foreach role {nand2 nor2 inv mux flop0 flop1} {
    set spare [$block findInst "spare_[lindex $cluster 0]_$role"]
    if {$spare ne "NULL"} {
      dict lappend pool [string trimright $role 01] $spare
    }
  }
}
puts [format "Revision B: %d ring clock spare clusters within %.0f um of STATUS: %s" [llength $ring_clusters] $reach \
  [join [lmap cluster $ring_clusters {format "spare_%d (%.1f um)" {*}$cluster}] {, }]]

proc ::take {role} {
  if {![dict exists $::pool $role] || ![llength [dict get $::pool $role]]} {
    error "revision B: no ring clock spare $role left within reach of STATUS"
  }
  set spare [lindex [dict get $::pool $role] 0]
  dict set ::pool $role [lrange [dict get $::pool $role] 1 end]
  return $spare
}

set flag_flop [::take flop]
set flag_n [::pin_net $flag_flop QN]
set flag [::bdd_not [::variable_of $flag_n]]

# Set, clear and reset terms, read off the existing STATUS registers: the result field loads the held result when a
# host command completes, and a STATUS write clears write-rejected.
set result_d [lmap bit {0 1 2} {::pin_net [::register u_ring.u_registers.status_result\[$bit\]] D}]
set result_output [::pin_net [::register u_ring.u_registers.status_result\[0\]] QN]
set held_output [::pin_net [::register u_command_port.held_result\[0\]] QN]
set ring_reset_n [::net_function [lindex $result_d 0] [list $result_output 0 $held_output 0]]
set completed [::net_function [lindex $result_d 0] [list $result_output 1 $held_output 0]]

set rejected_d [::pin_net [::register u_ring.u_registers.status_write_rejected] D]
set rejected_q [::pin_net [::register u_ring.u_registers.status_write_rejected] QN]
set not_written [::net_function $rejected_d [list $rejected_q 0]]

# The capture of a STATUS read, as the frame-error bit sees it: where that bit reaches the frame register.
set error_q [::pin_net [::register u_ring.u_registers.status_frame_error] QN]
set frame_5 [::pin_net [::register u_ring.u_node.register_write_data\[5\]] D]
set status_capture [::bdd_xor [::net_function $frame_5 [list $error_q 0]] [::net_function $frame_5 [list $error_q 1]]]

# A field of register values, least significant first, equal to a constant
proc ::equal_to {bits value} {
  set result 1
  foreach bit $bits {
    set result [::bdd_and $result [expr {$value & 1 ? $bit : [::bdd_not $bit]}]]
    set value [expr {$value >> 1}]
  }
  return $result
}

set address [lmap bit {0 1 2 3 4 5 6 7} {::stored u_ring.u_node.register_address\[$bit\]}]
set address_bits [lmap bit $address {lindex [::bdd_support $bit] 0}]
set status_decode [::equal_to $address $status_address]

set frame_7_register [::register u_ring.u_node.register_write_data\[7\]]
set frame_7 [::pin_net $frame_7_register D]
set candidates [::cone [concat $result_d [list $rejected_d $frame_5 $frame_7]]]

proc ::inverse_where {care target f} {
  expr {[::bdd_and [::bdd_not $f] $care] == $target}
}
set reset_net [::first [::find_nets $flag_flop $candidates [list ::equals $ring_reset_n]] "the inverted ring reset"]
set completed_net [::first [::find_nets $flag_flop $candidates [list ::inverse_where $ring_reset_n $completed]] \
  "the inverted command completion"]
# The inverted STATUS write: one net, or, where synthesis has merged it with the write-rejected set term, two nets
# whose OR it is, which then go on a NOR2 and an inverter.
set write_inputs [lrange [::find_nets $flag_flop $candidates [list ::equals_where $ring_reset_n $not_written]] 0 0]
if {![llength $write_inputs]} {
  proc ::implies_where {care target f} {
    expr {$f > 1 && [::bdd_and $f $care [::bdd_not $target]] == 0}
  }
  set write_parts [::find_nets $flag_flop $candidates [list ::implies_where $ring_reset_n $not_written]]
  foreach first $write_parts {
    foreach second $write_parts {
      if {[::bdd_and [::bdd_or [::net_function $first] [::net_function $second]] $ring_reset_n] == $not_written} {
        set write_inputs [list $first $second]
        break
      }
    }
    if {[llength $write_inputs]} break
  }
}
# Where synthesis kept only the STATUS write itself (top-r38: an AND3 into the write-rejected bit's AOI211), that net
# goes through an inverter.
set write_positive ""
if {![llength $write_inputs]} {
  set write_positive [lindex [::find_nets $flag_flop $candidates [list ::inverse_where $ring_reset_n $not_written]] 0]
}
if {![llength $write_inputs] && $write_positive eq ""} {
  error "revision B: no net found for the inverted STATUS write"
}

# The held result crosses from the core clock's side. The ring side's own copies of it are taken, nearest first,
# rather than the registers' outputs 150 um away.
set held_nets [lmap bit {0 1 2} {
  ::first [::find_nets $flag_flop $candidates [list ::equals [::stored u_command_port.held_result\[$bit\]]]] \
    "u_command_port.held_result\[$bit\]"
}]

# The STATUS address decode: one net, or two whose OR is the inverted decode. Either goes on a NOR2.
proc ::address_only {f} {
  expr {$f > 1 && [llength [lmap var [::bdd_support $f] { expr {$var in $::address_bits ? [continue] : $var}}]] == 0}
}
set decode_parts {}
foreach net $candidates {
  if {[$net getFirstOutput] eq "NULL"} continue
  set f [::net_function $net]
  if {[::address_only $f] && [::bdd_and $f $status_decode] == 0} {
    lappend decode_parts $net
  }
}
set decode_inputs {}
foreach first $decode_parts {
  foreach second $decode_parts {
    if {[::bdd_or [::net_function $first] [::net_function $second]] == [::bdd_not $status_decode]} {
      set decode_inputs [list $first $second]
      break
    }
  }
  if {[llength $decode_inputs]} break
}
# Where synthesis left the decode as two nets whose AND it is (top-r38: an AND2 of address bits and a buffered AND2
# of the rest), they go on a NAND2 and an inverter instead.
set decode_positive {}
if {![llength $decode_inputs]} {
  set decode_covers {}
  foreach net $candidates {
    if {[$net getFirstOutput] eq "NULL"} continue
    set f [::net_function $net]
    if {[::address_only $f] && [::bdd_and $status_decode [::bdd_not $f]] == 0} {
      lappend decode_covers $net
    }
  }
  foreach first $decode_covers {
    foreach second $decode_covers {
      if {[::bdd_and [::net_function $first] [::net_function $second]] == $status_decode} {
        set decode_positive [list $first $second]
        break
      }
    }
    if {[llength $decode_positive]} break
  }
}
if {![llength $decode_inputs] && ![llength $decode_positive]} {
  error "revision B: no existing decode of the STATUS address"
}
if {$status_capture == 0 || [::bdd_and $status_capture $status_decode] != $status_capture} {
  error "revision B: the STATUS read capture does not follow the STATUS address"
}

# READ PATH
# Bit 7 of the frame register loads the read data at byte 1 of a frame. The flag is OR'ed, under the STATUS
# decode, into a net that only this bit reads, the nearest one where that gives the captured STATUS value.
set exclusive [dict create $frame_7 1]
set cone_7 [::cone [list $frame_7]]
set growing 1
while {$growing} {
  set growing 0
  foreach net $cone_7 {
    if {[dict exists $exclusive $net] || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} continue
    set inside 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $frame_7_register} {
        set inside [expr {$inside && [[$iterm getMTerm] getName] eq "D"}]
        continue
      }
      if {![::combinational $inst]} {
        set inside 0
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && ![dict exists $exclusive [$output getNet]]} {
          set inside 0
        }
      }
    }
    if {$inside} {
      dict set exclusive $net 1
      set growing 1
    }
  }
}
set read_term [::bdd_and $status_decode $flag]
set frame_7_before [::net_function $frame_7]
set frame_7_after [::bdd_or $frame_7_before [::bdd_and $status_capture $flag]]
# The net may carry the read value inverted (top-r38: an OR3 into an AND4 ahead of the frame register's NOR2); the
# flag then goes in through a NAND2 and the mux cell used as an AND2.
set read_net ""
set read_inverted 0
foreach item [lsort -real -index 1 [lmap net [dict keys $exclusive] {list $net [::distance $flag_flop $net]}]] {
  set net [lindex $item 0]
  foreach inverted {0 1} {
    set f [::net_function $net]
    set forced [list $net [expr {$inverted ? [::bdd_and $f [::bdd_not $read_term]] : [::bdd_or $f $read_term]}]]
    set works [expr {[::net_function $frame_7 $forced] == $frame_7_after}]
    ::forget_functions $forced
    if {$works} {
      set read_net $net
      set read_inverted $inverted
      break
    }
  }
  if {$read_net ne ""} break
}
if {$read_net eq ""} {
  error "revision B: no net of the bit 7 read path takes the STATUS value"
}

# Expected flag input: set by a completed insert whose result is not done, held until a STATUS write, cleared by
# the ring reset.
set insert [::equal_to [lmap bit {0 1 2} {::stored u_ring.u_registers.command_code\[$bit\]}] $insert_code]
set done [::equal_to [lmap bit {0 1 2} {::stored u_command_port.held_result\[$bit\]}] $done_code]
set flag_next [::bdd_or [::bdd_and $completed $insert [::bdd_not $done]] [::bdd_and $not_written $flag]]

# GATE BUDGET
# The cells are chosen before anything changes. Change 2 takes 12 gates and the flop, one NAND2, NOR2, INV and AO22
# (used as an AND2 or AND-OR) from each of three clusters, and a NOR2 and an INV more where the inverted STATUS write
# is made from two nets, or an INV more where it is made from the STATUS write. The chain from the held result to the flag flop takes its gates first, so that it stays in
# the nearest clusters.
set planned(1) [list $flags_nor [dict get $reserved nor2] [dict get $reserved inv]]
set change_2_roles {result_nor nor2 result_done_nand nand2 insert_mux mux next_mux mux next_nand nand2 next_inv inv
  completed_nor nor2 code_nand nand2 code_inv inv flag_inv inv read_mux mux}
if {$read_inverted} {
  lappend change_2_roles read_nand nand2
}
if {[llength $decode_positive]} {
  lappend change_2_roles decode_nand nand2 decode_inv inv
} else {
  lappend change_2_roles decode_nor nor2
}
if {[llength $write_inputs] == 2} {
  lappend change_2_roles write_nor nor2 write_inv inv
} elseif {$write_positive ne ""} {
  lappend change_2_roles write_inv inv
}
set planned(2) [list $flag_flop]
dict for {name role} $change_2_roles {
  set $name [::take $role]
  lappend planned(2) [set $name]
}
foreach number {1 2} {
  if {[llength $planned($number)] > $gate_limit} {
    error "revision B: change $number needs [llength $planned($number)] spare cells, over the limit of $gate_limit"
  }
}

# ROUTING SET-UP
# An unrouted database (a placed trial) gets the logic change only. On a routed one the global router runs once on
# the whole design with the flow's settings, so that the changed nets are routed around the others.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source $::env(FASTROUTE_TCL)
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -congestion_iterations 10 -allow_congestion
  global_route -start_incremental
}

# CHANGE 1 EDITS
set change 1
set ::touched(1) {}
set flag_outputs [lmap register $flag_registers {::pin_net $register QN}]
set fragment_net [::gate $flags_nor [list A [lindex $flag_outputs 0] B [lindex $flag_outputs 1]] \
  revision_b_fragment_with_ports]
set gated_net [::gate [dict get $reserved nor2] [list A $hit_n B $fragment_net] revision_b_gated_hit]
set gated_n [::gate [dict get $reserved inv] [list A $gated_net] revision_b_gated_hit_n]
foreach iterm $hit_loads {
  ::attach $iterm $gated_n
}

# CHANGE 2 EDITS
set change 2
set ::touched(2) {}
set code_q [lmap bit {0 1 2} {::pin_net [::register u_ring.u_registers.command_code\[$bit\]] QN}]

# Set term. The insert AO22 keeps B1 and B2 on its cluster's low tie, so it is an AND2.
set code_upper [::gate $code_nand [list A [lindex $code_q 1] B [lindex $code_q 2]] revision_b_code_upper_set]
set code_upper_clear [::gate $code_inv [list A $code_upper] revision_b_code_upper_clear]
set result_upper_clear [::gate $result_nor [list A [lindex $held_nets 1] B [lindex $held_nets 2]] \
  revision_b_result_upper_clear]
set not_done [::gate $result_done_nand [list A [lindex $held_nets 0] B $result_upper_clear] revision_b_result_not_done]
set insert_not_done [::gate $insert_mux [list A1 $code_upper_clear A2 $not_done] revision_b_insert_not_done]
set completed_code [::gate $completed_nor [list A $completed_net B [lindex $code_q 0]] revision_b_completed_code_0]

# Clear term
if {[llength $write_inputs] == 2} {
  set write_or_n [::gate $write_nor [list A [lindex $write_inputs 0] B [lindex $write_inputs 1]] \
    revision_b_status_write]
  set write_net [::gate $write_inv [list A $write_or_n] revision_b_status_write_n]
} elseif {$write_positive ne ""} {
  set write_net [::gate $write_inv [list A $write_positive] revision_b_status_write_n]
} else {
  set write_net [lindex $write_inputs 0]
}

# Flag register
set flag_net [::gate $flag_inv [list A $flag_n] u_ring.u_registers.status_insert_failed]
set next_raw [::gate $next_mux [list A1 $completed_code A2 $insert_not_done B1 $flag_net B2 $write_net] \
  revision_b_insert_failed_set_or_held]
set next_n [::gate $next_nand [list A $next_raw B $reset_net] revision_b_insert_failed_next_n]
set next [::gate $next_inv [list A $next_n] revision_b_insert_failed_next]
::attach [$flag_flop findITerm D] $next
lappend ::used(2) $flag_flop

# Read path
if {[llength $decode_positive]} {
  set decode_n [::gate $decode_nand [list A [lindex $decode_positive 0] B [lindex $decode_positive 1]] \
    revision_b_status_address_n]
  set decode_net [::gate $decode_inv [list A $decode_n] revision_b_status_address]
} else {
  set decode_net [::gate $decode_nor [list A [lindex $decode_inputs 0] B [lindex $decode_inputs 1]] \
    revision_b_status_address]
}
set read_loads [lmap iterm [$read_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {$read_inverted} {
  set read_flag_n [::gate $read_nand [list A $decode_net B $flag_net] revision_b_read_flag_n]
  set read_data [::gate $read_mux [list A1 $read_net A2 $read_flag_n] revision_b_read_data_7]
} else {
  set read_data [::gate $read_mux [list A1 $read_net A2 $read_net B1 $decode_net B2 $flag_net] revision_b_read_data_7]
}
foreach iterm $read_loads {
  ::attach $iterm $read_data
}

# CHECKS
# Every register that the changes reach is compared with its revision B function.
::forget_functions
set mismatches {}
foreach endpoint $hit_endpoints {
  lassign $endpoint net expected
  if {[::net_function $net] != $expected} {
    lappend mismatches "change 1: [$net getName]"
  }
}
if {[::net_function $next] != $flag_next} {
  lappend mismatches "change 2: the flag input"
}
if {[::net_function $frame_7] != $frame_7_after} {
  lappend mismatches "change 2: the bit 7 read data"
}
if {[llength $mismatches]} {
  error "revision B: functions differ from revision B at [join $mismatches {, }]"
}

# REPORT
set report [open $::env(ECO_REPORT) w]
set titles {1 "forced miss (S14 hit select)" 2 "insert-failed flag (STATUS bit 7)"}
foreach number {1 2} {
  set cells [lsort [lmap spare $::used($number) {
    format "%s (%s)" [$spare getName] [[$spare getMaster] getName]
  }]]
  set nets [lsort [lmap net [dict keys $::touched($number)] {$net getName}]]
  set lines [list "Change $number, [dict get $titles $number]: [llength $cells] spare cells of at most $gate_limit" \
    "  cells: [join $cells {, }]" "  nets: [join $nets {, }]"]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  if {[llength $cells] > $gate_limit} {
    close $report
    error "revision B: change $number uses [llength $cells] spare cells, over the limit of $gate_limit"
  }
}
close $report

# ROUTING
# Every signal net is routed again from the global route's guides (flow/fdir_top/reroute.tcl).
if {$routed} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/revision_b_congestion.rpt
  set changed 0
  foreach number {1 2} {
    incr changed [dict size $::touched($number)]
  }
  puts "Revision B: $changed nets changed"
  ::route_every_net_again $block $::env(REPORTS_DIR)/revision_b_drc.rpt "Revision B"
  check_placement -verbose
}

# CONSTRAINTS
# Revision A's written constraints hold the S14 registers to 650 ps, the margin kept for this change. Revision B
# drops that bound and keeps the rest.
# The global route's settings (PRE_GLOBAL_ROUTE_TCL) give the slices' clock pins and the registers behind their
# responses extra hold uncertainty for the flow's hold repair, which revision A's stage takes off again before it
# writes its constraints; so does this script, which repairs nothing. On revb-r27 the written constraints still held
# those 316 settings.
foreach pins {::slice_response_clocks ::slice_clock_pins} {
  if {[info exists $pins]} {
    unset_clock_uncertainty -hold [set $pins]
  }
}
read_sdc $::env(ECO_SDC_INPUT)
set margin_registers [get_fanin -to [get_ports {result_hit result_queue[*] result_filter_id[*]}] -startpoints_only \
  -only_cells -flat]
unset_path_exceptions -to [get_pins -of_objects $margin_registers -filter "name == D"]
write_sdc -no_timestamp $::env(ECO_SDC_OUTPUT)

write_db $::env(ECO_OUTPUT)
