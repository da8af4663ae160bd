# the top before global placement: the router's own settings for the steps to
# come, which the database keeps (noise cures, see NOISE_CURES)
if {![info exists ::env(ROUTER_HOOKS)]} {
  utl::error FLW 951 "ROUTER_HOOKS names no file of router settings"
}
source $::env(ROUTER_HOOKS)
router_hook global_place
