export DESIGN_NAME = mro_part
export DESIGN_NICKNAME = mro_part
export PLATFORM = asap7

export PART_FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(PART_FLOW_DIR)/../..)

# netlist and constraints
# The Makefile copies the synthesized netlist and the constraints in as the flow's own
# synthesis results.
export SDC_FILE = $(PROJECT_DIR)/constraints/mro_part_func.sdc

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# About 5,000 um2 of cells, taps and register files after the scan swap give a core of
# 9,660 um2 at 52%, so 98.28 um (364 rows) square.
export DIE_AREA = 0 0 100.44 100.44
export CORE_AREA = 1.08 1.08 99.36 99.36
export FOOTPRINT_TCL = $(PART_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/macros.tcl
export PDN_TCL = $(PART_FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# m6 bands for the top
# Six bands of 5.58 um at a pitch of a sixth of the die, symmetric about its middle so
# that the mirrored copies keep them in the same rows: a third of the M6 tracks.
export M6_BAND_COUNT = 6
export M6_BAND_PITCH = 16.74
export M6_BAND_HEIGHT = 5.58

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PART_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# spare cells
# 25 islands of 16 LVT cells on a 5 by 5 grid over the 98 um core give about 1.6% of the
# 24,000 logic cells, and no logic cell lies more than 14 um from the centre of an island.
export SPARE_VT = L
export SPARE_PITCH = 19.6
