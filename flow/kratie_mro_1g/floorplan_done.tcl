source $::env(PROJECT_DIR)/flow/flop_vt.tcl
source $::env(TOP_FLOW_DIR)/scan_swap.tcl
source $::env(PROJECT_DIR)/flow/kratie_mro_1g/east_strip.tcl
