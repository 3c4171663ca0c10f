proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
if {![file isfile $::env(SPARE_MAP_ODB)]} {
  fail "no database '$::env(SPARE_MAP_ODB)'"
}
read_db $::env(SPARE_MAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# The signal inputs of a cell, without its clock and scan pins.
proc data_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The cell that drives a pin's net, skipping buffers and inverters, and the input port if there is none.
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs [data_inputs $inst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return [list cell [$inst getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# CLUSTERS
# The flow names the cells of a cluster spare_<index>_<role> and their shared low tie net spare_<index>_low. The
# cluster that revision B reserves beside the hit select has the prefix revision_b_spare.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+|revision_b_spare)_([a-z_]+\d*)$} [$inst getName] -> cluster role]} {
    dict lappend clusters $cluster [list $role $inst]
  }
}
if {![dict size $clusters]} {
  fail "no spare clusters in $::env(SPARE_MAP_ODB)"
}

# SCAN CHAINS
# Each chain is read back from its scan_out pin through the SI pins, skipping the port and hold buffers, to its
# scan_in pin. A chain that leaves through a hardened block belongs to that block and is not followed.
set chains {}
set positions {}
set limit [llength [$block getInsts]]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  set flops {}
  set start ""
  set hardened 0
  while 1 {
    if {$net eq "NULL"} {
      fail "chain $bit is open at [expr {[llength $flops] ? "SI of [lindex $flops end]" : "scan_out"}]"
    }
    if {[llength $flops] > $limit} {
      fail "chain $bit loops"
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set start [$port getName]
      }
    }
    if {$start ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "chain $bit: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      set start [$inst getName]
      set hardened 1
      break
    }
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL"} {
      lappend flops [$inst getName]
      set net [$scan_input getNet]
      continue
    }
    set inputs [data_inputs $inst]
    if {[llength $inputs] != 1} {
      fail "chain $bit: [$inst getName] ([[$inst getMaster] getName]) is neither a scan flop nor a buffer"
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$hardened} continue
  if {$start ne "scan_in\[$bit\]"} {
    fail "chain $bit starts at $start"
  }
  set flops [lreverse $flops]
  dict set chains $bit [llength $flops]
  set position 0
  foreach name $flops {
    dict set positions $name [list $bit [incr position]]
  }
}

# CELLS
# A cell is spare while its inputs sit on the cluster's low tie and its output drives nothing; a flop keeps its
# clock and scan pins. Revision B uses some of them.
set cluster_lines {}
set cell_lines {}
set failures {}
set used 0
set order [lsort -dictionary [dict keys $clusters]]
set reserved [lsearch -exact $order revision_b_spare]
if {$reserved >= 0} {
  set order [concat [lreplace $order $reserved $reserved] revision_b_spare]
}
foreach cluster $order {
  set low [$block findNet ${cluster}_low]
  if {$low eq "NULL"} {
    fail "cluster $cluster has no low tie net ${cluster}_low"
  }
  set members [lsort -index 0 [dict get $clusters $cluster]]
  set names [lmap member $members {[lindex $member 1] getName}]
  set xs {}
  set ys {}
  set clocks {}
  foreach member $members {
    lassign $member role inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend xs $x
    lappend ys $y

    set state spare
    foreach iterm [data_inputs $inst] {
      if {[$iterm getNet] ne $low} {
        set state used
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "QN"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {$net ne $low} {
        set state used
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getName] ni $names} {
          set state used
        }
      }
    }
    if {$state eq "used"} {
      incr used
    }

    # Clock and scan of a flop
    set clock_net -
    set clock_driver -
    set chain -
    set position -
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
      if {$net eq "NULL"} {
        lappend failures "$name has no clock"
        continue
      }
      set clock_net [$net getName]
      set driver [$net getFirstOutput]
      set clock_driver [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
      set root [source_of $clock_input]
      while {[lindex $root 0] eq "cell"} {
        set gate [$block findInst [lindex $root 1]]
        set gate_clock [$gate findITerm CLK]
        if {$gate_clock eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} break
        lappend failures "$name is clocked through the clock gate [$gate getName]"
        set root [source_of $gate_clock]
      }
      if {[lindex $root 0] ne "port"} {
        lappend failures "the clock of $name comes from [lindex $root 1], not from a clock port"
      } else {
        dict set clocks [lindex $root 1] 1
      }
      if {![dict exists $positions $name]} {
        lappend failures "$name is on no scan chain"
      } else {
        lassign [dict get $positions $name] chain position
      }
      if {[source_of [$inst findITerm SE]] ne {port scan_enable}} {
        lappend failures "SE of $name is not driven from scan_enable"
      }
    }
    lappend cell_lines [format "%-18s %-9s %-28s %-22s %9s %9s %-5s %-36s %-36s %5s %8s" $cluster $role $name \
      $master [um $x] [um $y] $state $clock_net $clock_driver $chain $position]
  }
  set clock [expr {[dict size $clocks] ? [join [dict keys $clocks] ,] : "-"}]
  lappend cluster_lines [format "%-18s %9s %9s %5d  %s" $cluster [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] [llength $members] $clock]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  fail "the spare flops are not clocked and stitched as the flow builds them"
}

# WRITE
set source $::env(SPARE_MAP_ODB)
if {[string first [pwd]/ $source] == 0} {
  set source [string range $source [string length [pwd]/] end]
}
set output [open $::env(SPARE_MAP_FILE) w]
puts $output "# Generated by scripts/spare_map.tcl (make handoff-files) from $source. Do not edit."
puts $output "# [$block getName]: [dict size $clusters] spare clusters of [llength $cell_lines] cells, $used of them\
  used. Coordinates are cell centres in um from the die's lower left corner."
puts $output "#"
puts $output "# Scan chains of the level's own flops, by scan port bit. Positions count from scan_in, from 1."
puts $output [format "%-7s %6s" "# chain" length]
foreach bit [lsort -integer [dict keys $chains]] {
  puts $output [format "%-7s %6d" $bit [dict get $chains $bit]]
}
puts $output "#"
puts $output "# Clusters: the mean of the cells' centres and the clock port of the flops."
puts $output [format "%-18s %9s %9s %5s  %s" "# cluster" x_um y_um cells clock]
puts $output [join $cluster_lines \n]
puts $output "#"
puts $output "# Cells: a spare cell has its inputs on the cluster's low tie and its output open. A flop's clock net is\
  driven by the clock-tree leaf buffer named, or by the port."
puts $output [format "%-18s %-9s %-28s %-22s %9s %9s %-5s %-36s %-36s %5s %8s" "# cluster" role instance master x_um \
  y_um state clock_net clock_driver chain position]
puts $output [join $cell_lines \n]
close $output

puts "Spare map: [dict size $clusters] clusters, [llength $cell_lines] cells ($used used), [dict size $chains] chains\
  in $::env(SPARE_MAP_FILE)."
