# stages after placement
# The floorplan and placement read config.mk alone, so that their results stay put when
# only the later stages change.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The tree is built on the slow corner's 80 ps clock-path transition from the SDC. Timing
# and hold are repaired in POST_CTS_TCL once the port budgets follow the tree.
export PRE_CTS_TCL = $(PART_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(PART_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PART_FUNC_SDC = $(PROJECT_DIR)/constraints/mro_part_func.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(ROUTER_CTS_OPTIONS)

# repair
# Hold is kept 15 ps above the SDC's uncertainty, because the next stepping raises the
# hold uncertainty from 5 to 10 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# global route
# Routing added about 5% to the slew of long nets after repair aimed at the limit itself.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# detailed route
# The router's own repair on extracted wires comes in by ROUTER_ROUTE_HOOK.
export POST_DETAIL_ROUTE_TCL = $(ROUTER_ROUTE_HOOK)
