set block [ord::get_db_block]
set swapped 0

# SCAN SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, with the same name and the same D, CLK and
# QN nets. SI and SE stay open until the chains are stitched after global placement.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left != 0} {
  error "$left flops have no scan twin"
}
puts "Scan swap: $swapped flops replaced by SDFH."
