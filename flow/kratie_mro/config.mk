export DESIGN_NAME = kratie_mro
export DESIGN_NICKNAME = kratie_mro
export PLATFORM = asap7

export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# netlist and constraints
# The Makefile copies the synthesized netlist, with mro_part as a black box, and the
# constraints in as the flow's own synthesis results.
export SDC_FILE = $(PROJECT_DIR)/constraints/kratie_mro_func.sdc

# partition views
export PART_VIEWS ?= $(PROJECT_DIR)/build/mro_part/views
export PART_LEF ?= $(PART_VIEWS)/mro_part.lef
export PART_SLOW_LIB ?= $(PART_VIEWS)/mro_part_slow.lib
export PART_FAST_LIB ?= $(PART_VIEWS)/mro_part_fast.lib

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PART_FAST_LIB)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PART_SLOW_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PART_LEF)

# The register files have no layout. The partition's is merged once it is routed; until
# then its cell stays empty too.
export PART_GDS ?= $(PROJECT_DIR)/build/mro_part/results/asap7/mro_part/base/6_final.gds
ifneq ($(wildcard $(PART_GDS)),)
export ADDITIONAL_GDS = $(PART_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = fake.*|mro_part
endif

# floorplan
# The die follows from the partition abstract (outline.tcl): four partitions with 12 um
# channels at most, ten rows above and below them, and strips to a 3:2 outline.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_done.tcl

# pins
# Every pin is placed by pins.tcl, so the flow's own pin placement is skipped.
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl

# scan
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# spare cells
# The west strip, which holds the configuration and enqueue steering, gets islands on a
# 24 um grid, three columns across its 55 um. The rest of the top logic lies in the east
# strip, the channel between the partition rows and the thin bands along the north and
# south edges, which a 30 um grid covers with one island per grid cell that holds rows:
# about 53 islands, 2.1% of the logic cells.
export SPARE_VT = L
export SPARE_PITCH = 30
export SPARE_WEST_PITCH = 24

# clock tree
# Timing is repaired in POST_CTS_TCL, once the constraints have been read again against
# the built tree. The flow clears SDC_FILE by then, so the path goes under its own name.
export TOP_SDC_FILE := $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The router's own bound on skew comes from the make include of the tools.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(ROUTER_CTS_OPTIONS)

# Hold is repaired to 12 ps of slack, which covers the B0 stepping's hold uncertainty of
# 10 ps in place of 5 with margin to spare.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 12

# routing
# M7 is the top's last signal layer and runs north-south only; M8 and M9 carry supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
