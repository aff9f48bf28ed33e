# the global router already counts the supply straps and their via stacks out
# of each gcell's tracks, and in the spine these are what limit it; the
# platform's 25% reserve on top of that left hundreds of edges over capacity
# with free tracks on every one, and a 10% reserve on M2 and M3 still left
# three. The top's rows are sparse, and the detailed router needed no reserve
# for pin access
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
