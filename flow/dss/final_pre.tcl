# held nets left special if the filler step did not run, and the obstructions
# beside held runs, which no later stage needs
source $::env(FLOW_DIR)/dss/held_nets_restore.tcl
source $::env(FLOW_DIR)/dss/held_blockages.tcl
source $::env(FLOW_DIR)/final_pre.tcl
