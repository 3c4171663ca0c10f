set out_dir [lindex $argv 0]                       ;# folder for the LEF and the slow, typical and fast Liberty
file mkdir $out_dir

# OUTLINE AND PINS
# The outline and the pin groups follow the slice's floorplan: three SRAM columns with their lanes under each
# column's channel, then the controls and the responses to the east.
set slice_width 215.352
set slice_height 182.52

# {port width direction x_start x_end}, pins on the south edge
set groups {
  {request_lanes 128 input 18.768 30.96}
  {request_lanes 128 input 113.712 125.904}
  {request_lanes 64 input 69.312 75.36}
  {request_kind 2 input 144.2 145.6}
  {request_row 8 input 146.9 156.5}
  {core_reset 1 input 157.8 157.8}
  {slice_id 3 input 159.2 161.9}
  {scan_enable 1 input 163.3 163.3}
  {scan_in 4 input 164.6 168.7}
  {core_clk 1 input 170.1 170.1}
  {response_valid 1 output 171.5 171.5}
  {response_hit 1 output 172.8 172.8}
  {response_data 26 output 174.1 208.2}
  {scan_out 4 output 209.6 213.6}
}

set pins {}
set ports {}
foreach group $groups {
  lassign $group port width direction x_start x_end
  set index [lsearch -index 0 $ports $port]
  if {$index < 0} {
    lappend ports [list $port $width $direction]
    set lsb 0
  } else {
    set lsb [lindex $ports $index 1]
    lset ports $index 1 [expr {$lsb + $width}]
  }
  if {$width == 1 && $lsb == 0} {
    lappend pins [list $port $direction $x_start]
    continue
  }
  set step [expr {$width > 1 ? ($x_end - $x_start) / ($width - 1) : 0}]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins [list "$port\[[expr {$lsb + $bit}]\]" $direction [expr {$x_start + $bit * $step}]]
  }
}

# LEF
set lef [open $out_dir/fdir_slice.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO fdir_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN fdir_slice 0 0 ;"
puts $lef "  SIZE $slice_width BY $slice_height ;\n  SYMMETRY X Y ;"
foreach pin $pins {
  lassign $pin name direction x
  set x [expr {round($x / 0.048) * 0.048}]
  set use [expr {$name eq "core_clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef [format "      RECT %.3f 0.000 %.3f 0.480 ;" [expr {$x - 0.012}] [expr {$x + 0.012}]]
  puts $lef "    END\n  END $name"
}

# Supply straps on M6, the slice's pin layer
set strap_width 0.288
set strap_pitch 10.8
foreach net {VDD VSS} use {POWER GROUND} offset {2.7 8.1} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + $strap_width < $slice_height} {set y [expr {$y + $strap_pitch}]} {
    puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $y $slice_width [expr {$y + $strap_width}]]
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 $slice_width $slice_height ;"
}
puts $lef "    LAYER M5 ;\n      RECT 0.000 1.000 $slice_width $slice_height ;"
puts $lef "  END\nEND fdir_slice\n\nEND LIBRARY"
close $lef

# LIBERTY
# Arcs are taken at the clock pin, so they carry the slice's own clock insertion delay. The top's tree reads that delay
# from the clock tree path arcs and drives the pin early by the same amount. The figures follow the slice's port
# budgets at SS: inputs due 550 ps and outputs valid 350 ps after the slice's mean register clock, with at least
# 40 ps of hold. At FF the slice's own share of each budget shrinks by 0.6 and the rest goes to the top.
set corners {
  slow {insertion 250 setup -25 hold 290 clock_to_output 600 transition 30 voltage 0.63 temperature 100}
  typical {insertion 190 setup -15 hold 220 clock_to_output 470 transition 24 voltage 0.70 temperature 25}
  fast {insertion 140 setup -5 hold 164 clock_to_output 350 transition 18 voltage 0.77 temperature 25}
}

proc scalar {group value} {
  return "        $group (scalar) \{ values (\"$value\"); \}"
}

proc arc {related type values} {
  set lines [list "      timing () \{"]
  if {$related ne ""} { lappend lines "        related_pin : \"$related\";" }
  lappend lines "        timing_type : $type;"
  foreach {group value} $values { lappend lines [scalar $group $value] }
  lappend lines "      \}"
  return [join $lines \n]
}

dict for {corner figures} $corners {
  dict with figures {}
  set lib [open $out_dir/fdir_slice_$corner.lib w]
  puts $lib "library (fdir_slice_$corner) \{"
  puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";"
  puts $lib "  capacitive_load_unit (1, ff);\n  leakage_power_unit : \"1nW\";\n  pulling_resistance_unit : \"1kohm\";"
  puts $lib "  nom_process : 1;\n  nom_voltage : $voltage;\n  nom_temperature : $temperature;"
  foreach name {input_threshold_pct output_threshold_pct} {
    puts $lib "  ${name}_rise : 50;\n  ${name}_fall : 50;"
  }
  puts $lib "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;"
  puts $lib "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;"
  puts $lib "  default_max_transition : 320;"
  foreach port $ports {
    lassign $port name width
    if {$width == 1} continue
    puts $lib "  type (${name}_type) \{\n    base_type : array;\n    data_type : bit;\n    bit_width : $width;"
    puts $lib "    bit_from : [expr {$width - 1}];\n    bit_to : 0;\n    downto : true;\n  \}"
  }
  puts $lib "  cell (fdir_slice) \{"
  puts $lib [format "    area : %.1f;\n    is_macro_cell : true;\n    dont_use : true;" [expr {$slice_width * $slice_height}]]

  foreach port $ports {
    lassign $port name width direction
    if {$width > 1} {
      puts $lib "    bus ($name) \{\n      bus_type : ${name}_type;\n      direction : $direction;"
    } else {
      puts $lib "    pin ($name) \{\n      direction : $direction;"
    }
    if {$name eq "core_clk"} {
      puts $lib "      clock : true;\n      capacitance : 2.0;\n      max_transition : 60;"
      foreach side {max min} {
        puts $lib [arc "" ${side}_clock_tree_path [list cell_rise $insertion cell_fall $insertion]]
      }
    } elseif {$direction eq "input"} {
      puts $lib "      capacitance : 1.0;\n      max_transition : 160;"
      puts $lib [arc core_clk setup_rising [list rise_constraint $setup fall_constraint $setup]]
      puts $lib [arc core_clk hold_rising [list rise_constraint $hold fall_constraint $hold]]
    } else {
      puts $lib "      max_capacitance : 60.0;"
      puts $lib [arc core_clk rising_edge [list cell_rise $clock_to_output cell_fall $clock_to_output \
        rise_transition $transition fall_transition $transition]]
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}
