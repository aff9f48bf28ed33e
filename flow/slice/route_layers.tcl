# the congestion sits at the mouths of the header channels, where both
# macros' pins and all their read and write data pass upright. The global
# router keeps nothing back for the detailed router here, in place of the
# platform's 25%: its own count of tracks already leaves out the pins, the
# straps and the macros, and at 5% the last single-track overflows stood at
# the channel mouths, which the detailed router closed without a violation
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
