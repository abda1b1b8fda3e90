# stepping C0
# New base layers of the top at 900 MHz, built from the reset-crossing copy on the B0
# partitions. The top's own hooks stay in flow/kratie_mro; only the constraints, the
# partition's B0 views and the settings below differ from A0, whose outline, pins, grid,
# bumps and partition places C0 keeps.
export TOP_FLOW_DIR := $(PROJECT_DIR)/flow/kratie_mro
export SDC_FILE = $(PROJECT_DIR)/constraints/kratie_mro_c0_func.sdc
export TOP_SDC_FILE := $(SDC_FILE)

# The SDC holds hold uncertainty at B0's 10 ps already.
export HOLD_SLACK_MARGIN = 7
