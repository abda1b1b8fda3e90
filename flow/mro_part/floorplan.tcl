source $::env(PART_FLOW_DIR)/m6_bands.tcl
source $::env(PART_FLOW_DIR)/scan_swap.tcl
