# SETUP REPAIR
# Setup is repaired once on the legal placement, so that the tree starts from a placement that meets timing. Hold
# waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] .. common post_detail_place.tcl]
