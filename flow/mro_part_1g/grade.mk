# speed grade 1G
# The partition's own hooks stay in flow/mro_part; only the constraints and the settings
# below differ from the 900 MHz layout, whose outline, pins, register files, bands and grid
# it keeps.
export PART_FLOW_DIR := $(PROJECT_DIR)/flow/mro_part
export DESIGN_NICKNAME = mro_part
export SDC_FILE = $(PROJECT_DIR)/constraints/mro_part_1g_func.sdc
export PART_FUNC_SDC = $(PROJECT_DIR)/constraints/mro_part_1g_func.sdc

# SLVT is open to the repairs, which size only the paths that miss.
export ASAP7_USE_VT = RVT LVT SLVT

# The SDC holds hold uncertainty at 10 ps already. Flat timing reads hold inside the block
# 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 8

# clock tree
export POST_CTS_TCL = $(PROJECT_DIR)/flow/mro_part_1g/post_cts.tcl
