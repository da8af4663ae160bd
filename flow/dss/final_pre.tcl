# held nets left special if the filler step did not run
source $::env(FLOW_DIR)/dss/held_nets_restore.tcl
source $::env(FLOW_DIR)/final_pre.tcl
