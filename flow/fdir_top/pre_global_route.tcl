# ROUTING CAPACITY
# The platform keeps a quarter of every layer's tracks for the detailed router. On a placement made without the
# placer's routability mode that left 17,330 tiles over capacity after five iterations, around the east end of the
# hash bank (top-r09). With that mode, a global route without any reserve left 2 (top-r07). Five percent is kept.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
