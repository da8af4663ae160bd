# the lane after global placement: the scan chains, repeaters at the SRAMs' inputs on wide nets,
# then the spare cells
source $::env(FLOW_DIR)/scan/stitch.tcl
source $::env(FLOW_DIR)/sram_input_repeaters.tcl
source $::env(FLOW_DIR)/spares.tcl
