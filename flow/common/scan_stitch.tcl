set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::scan_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A buffer at the pin of the named port, from one net to another.
proc ::scan_port_buffer {block port from to} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::scan_vt]
  set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} $port]_buffer"]
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [expr {max([$box yMax], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc ::scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} break
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return ""
}

# Flops {name x y} in 10 um rows taken in the given direction, each row in the opposite x direction to the last.
proc ::scan_rows {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set row [expr {int($y / 10.0)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
  }
  return [lmap item [lsort $direction -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

# SCAN FLOPS BY DOMAIN
# SCAN_CHAINS maps each clock port to the scan port bits of its chains, so every chain holds one clock domain.
# Scan buffers take the threshold voltage of the flops.
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH\w+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> ::scan_vt]} continue
  set port [::scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $::env(SCAN_CHAINS) $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chains in SCAN_CHAINS"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set enable [::scan_net $block scan_enable]
set avoid_last {}
if {[info exists ::env(SCAN_AVOID_LAST)]} {
  set avoid_last $::env(SCAN_AVOID_LAST)
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

dict for {port bits} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $port]} {
    error "scan: no flops on $port"
  }

  # Each chain takes an equal share of the domain in x. It runs up the west half of its share and back down the
  # east half, in 10 um rows of alternating direction, so both of its ends lie on the pin (south) side.
  set flops [lsort -real -index 1 [dict get $domains $port]]
  set count [llength $flops]
  set chain_count [llength $bits]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set share [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    set half [expr {[llength $share] / 2}]
    set order [concat [::scan_rows [lrange $share 0 [expr {$half - 1}]] -increasing] \
      [::scan_rows [lrange $share $half end] -decreasing]]

    # A chain must not end on a synchronizer's first stage, so the last flop that is none moves to the end.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      set avoided 0
      foreach pattern $avoid_last {
        if {[string match $pattern [lindex $order $last]]} {
          set avoided 1
        }
      }
      if {!$avoided} break
    }
    if {$last >= 0} {
      set order [concat [lreplace $order $last $last] [lrange $order $last $last]]
    }

    # CONNECT
    # SDFH has only QN, so the data invert at every stage of a chain.
    # Each scan port gets a buffer at its pin, as buffer_ports gave the functional ports before the chains existed.
    set bit [lindex $bits $chain]
    set previous [odb::dbNet_create $block "scan_in_buffered_$bit"]
    ::scan_port_buffer $block "scan_in\[$bit\]" [::scan_net $block "scan_in\[$bit\]"] $previous
    foreach name $order {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${port}_${bit}_$name"]
        $output connect $previous
      }
    }

    # The RTL ties the scan output low: drop that tie and drive the port from the last flop.
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }
    set scan_out_net [odb::dbNet_create $block "scan_out_buffered_$bit"]
    $scan_out connect $scan_out_net
    ::scan_port_buffer $block "scan_out\[$bit\]" $previous $scan_out_net

    puts $report "chain $bit clock $port length [llength $order]"
    foreach name $order {
      puts $report "  $name"
    }
  }
}
close $report

# SCAN ENABLE TREE
# repair_design would buffer the enable as one long chain along its route. Instead the loads are halved along
# the longer side until a group fits one buffer, each group gets a buffer at its centre, and the buffers are
# grouped the same way, level by level up to the port.
proc ::scan_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis 2
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    set axis 1
  }
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::scan_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [::scan_groups [lrange $sorted $half end] $limit]]
}

set fanout 16
set loads {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH\w+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
  lassign [$inst getLocation] x y
  lappend loads [list [$inst findITerm SE] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set buffer [[ord::get_db] findMaster "BUFx4f_ASAP7_75t_$vt"]
set level 0
while {[llength $loads] > $fanout} {
  set next {}
  set index 0
  foreach group [::scan_groups $loads $fanout] {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set inst [odb::dbInst_create $block $buffer "scan_enable_buffer_${level}_$index"]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$inst findITerm Y] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    lappend next [list [$inst findITerm A] $x $y]
    incr index
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $enable
}
puts "Scan: [dict size $domains] clock domains stitched, $level levels of enable buffers, chains in\
  $::env(REPORTS_DIR)/scan_chains.txt."
