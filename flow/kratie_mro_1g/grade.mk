# speed grade 1G
# The top's own hooks stay in flow/kratie_mro; only the constraints, the partition's 1G
# views and the settings below differ from the 900 MHz layout, whose outline, pins, grid,
# bumps and partition places it keeps.
export TOP_FLOW_DIR := $(PROJECT_DIR)/flow/kratie_mro
export SDC_FILE = $(PROJECT_DIR)/constraints/kratie_mro_1g_func.sdc
export TOP_SDC_FILE := $(SDC_FILE)

# SLVT is open to the repairs, which size only the paths that miss.
export ASAP7_USE_VT = RVT LVT SLVT

# The SDC holds hold uncertainty at 10 ps already.
export HOLD_SLACK_MARGIN = 7

# scan
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/kratie_mro_1g/floorplan_done.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/kratie_mro_1g/global_place_done.tcl

# clock tree and repair
# The repair keeps 10 ps of setup in hand, which the first 1G top had fallen to 5.9 ps of.
export POST_CTS_TCL = $(PROJECT_DIR)/flow/kratie_mro_1g/cts_done.tcl
export SETUP_SLACK_MARGIN = 10
