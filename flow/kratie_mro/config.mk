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
export GDS_ALLOW_EMPTY = fake.*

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

# placement
export PLACE_DENSITY = 0.60

# routing
# M7 is the top's last signal layer and runs north-south only; M8 and M9 carry supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
