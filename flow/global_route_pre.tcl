# long nets that miss setup may take wider wires and the next tracks, where
# those are free: the lanes' scan ports cross the die to the west edge
set_opt_config -wide_late_nets 2

# global routing keeps 15% of each layer back, not the platform's quarter,
# under which the top read 74 M6 edges over capacity at the lanes' pin mouths
# and the tile SRAM channels; the detailed router closed them cleanly
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
