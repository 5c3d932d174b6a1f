# reserve on the clock layers
set_global_routing_layer_adjustment M6-M7 $::env(CLOCK_LAYER_ADJUSTMENT)
