# SETUP REPAIR
# The long paths (SRAM read to compare registers, level-1 compare to the response registers) are repaired here,
# on legal placement, rather than left to the clock tree stage.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
source [file join [file dirname [info script]] spare_reach.tcl]
detailed_placement
check_placement -verbose

set ::summary_stage 3_5_place_dp
source [file join [file dirname [info script]] reports.tcl]
