# ROUTING CAPACITY
# The platform keeps a quarter of every layer's tracks for the detailed router. On a placement made without the
# placer's routability mode that left 17,330 tiles over capacity after five iterations, around the east end of the
# hash bank (top-r09). With that mode, a global route without any reserve left 2 (top-r07). Five percent is kept.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05

# ITERATIONS
# On top-r10 the overflow fell only from 162 to 140 between the 5th and the 15th extra iteration, at about a minute
# each, all around the east end of the hash bank. After 10, what is left goes to the detailed router, whose markers
# the sign-off counts.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion"
