# the router's own settings for global routing (wide late nets)
if {![info exists ::env(ROUTER_HOOKS)]} {
  utl::error FLW 950 "ROUTER_HOOKS names no file of router settings"
}
source $::env(ROUTER_HOOKS)
router_hook global_route

# global routing keeps 15% of each layer back, not the platform's quarter,
# under which the top read 74 M6 edges over capacity at the lanes' pin mouths
# and the tile SRAM channels; the detailed router closed them cleanly
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# the top's feed repeaters again, for drivers that the repair moved after global
# placement, and its asynchronous pins' tie cells beside their flops
if {[info exists ::env(REPEATER_RUN)]} {
  source $::env(FLOW_DIR)/dss/feed_repeaters.tcl
  detailed_placement
  source $::env(FLOW_DIR)/dss/reset_ties.tcl
} else {
  # the lane's repeaters at the SRAMs' inputs, for nets that the repair and the hold repair
  # after the tree widened
  source $::env(FLOW_DIR)/sram_input_repeaters.tcl
  detailed_placement
}
