# the lane after global placement: the scan chains, then the spare cells
source $::env(FLOW_DIR)/scan/stitch.tcl
source $::env(FLOW_DIR)/spares.tcl
