# ROUTING CAPACITY
# The platform keeps a quarter of every layer's tracks for the detailed router, and so does the top again. Up to
# top-r16 only five percent was kept, because the placements of top-r07 to top-r10 left thousands of tiles over
# capacity with a quarter kept (17,330 after five iterations on top-r09, around the east end of the hash bank). The
# global router could then fill tiles to 95% of their tracks, and top-r15 and top-r16 left the detailed router
# 31,000 violations after its first pass. On the placement of the trial after top-r16 (regions spread to the end,
# command bank), a quarter kept gave no overflow after two extra iterations, 13.0% of the tracks and 5.1% more wire
# than five percent kept (1,210,470 against 1,152,004 um).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ITERATIONS
# On top-r10 the overflow fell only from 162 to 140 between the 5th and the 15th extra iteration, at about a minute
# each, all around the east end of the hash bank. What is left after the last goes to the detailed router, whose
# markers the sign-off counts. The limit is 30: on top-r37's clock-tree database the root nets of the ring's gated
# key clocks and of the target clock, which may use only M6 across the spine's centre (x 340 to 455 um), still
# overflowed after 9 of 10 iterations; the router then took their non-default rules off, routed again and stopped
# with GRT-0183 (heap underflow) on a signal net. With 30 allowed, the same database routed with no overflow after 10
# iterations in 2 min 15 s at 8 threads.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion"

# CLOCK NETS ABOVE THE LEAVES
# Clock nets that drive no register (the trunk, its twigs, the tree builder's upper levels and the slices' clock
# pins' nets) go on M5 to M7, where the platform's setting (MIN_CLK_ROUTING_LAYER) allows M4 to M7; the leaves,
# whose pins lie on M1, stay on the signal layers. On routed top-r32 the
# designed trunk's two halves were drawn alike but routed differently: the east half's trunk nets ran 85% on M4 and
# took 33 to 43 ps a segment, while the west half's, through the S1 and hash banks, had 1,690 um of wire against
# 996 um, with 435 um of M5 and 457 um of M6 in detours, and took 47 to 60 ps, so that the west twigs were clocked
# 82 ps after the east ones. The release's tree builder tree shows the same east-west pattern in the port banks
# (top-r19: S1 up to +63.6 ps, S14 down to -61.2 ps of the mean). On M6, a horizontal layer that the spine's power
# grid keeps sparse, both halves get the same layer and resistance.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)


# HOLD MARGINS AT THE SLICES
# Hold is repaired here with HOLD_SLACK_MARGIN over the global route's estimate, but on top-r37 the registers that
# take the slices' responses lost 16 ps of it once routed (column_hit[2] at -1.1 ps at FF in the sign-off's timing),
# and flat timing, which reads the slices' own netlists, put them 8 to 14 ps lower again than the slices' views do.
# These registers' clock pins get 25 ps more hold uncertainty for the repair, and the slices' clock pins, behind
# whose inputs flat timing found top-r35's worst hold paths, 10 ps more. setup is not changed, and
# flow/fdir_top/post_global_route.tcl takes the settings off again before the stage's SDC is written.
set slices [get_cells -filter "ref_name == fdir_slice" *]
set responses {}
foreach slice $slices {
  foreach pin [get_pins [get_full_name $slice]/response_*] {
    lappend responses $pin
  }
}
set ::slice_response_clocks {}
foreach cell [get_fanout -from $responses -endpoints_only -only_cells -flat] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock_pin]} {
    lappend ::slice_response_clocks $clock_pin
  }
}
set ::slice_clock_pins [lmap slice $slices {get_pins [get_full_name $slice]/core_clk}]
set_clock_uncertainty -hold 35 $::slice_response_clocks
set_clock_uncertainty -hold 20 $::slice_clock_pins
puts "Hold margins: [llength $::slice_response_clocks] registers behind the slices' responses, [llength $::slice_clock_pins]\
  slice clock pins."
