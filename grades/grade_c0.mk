# stepping C0: the top at 900 MHz built from RTL with B2's function and the reset-crossing
# mend, on the B0 partitions, in the outline, pins and macro places of A0, built in a folder
# of its own by make c0-TARGET (mk/grade.mk)

# The top is built from the reset-crossing copy (mk/reset_crossing.mk), with its own design
# description at 900 MHz (mk/grade.mk).
GRADE_TOP_DESIGN := $(BUILD)/rc/src/design_c0.json
GRADE_DESIGNS := $(GRADE_TOP_DESIGN)
GRADE_TOP_CONFIG := flow/kratie_mro_c0/config.mk flow/kratie_mro_c0/grade.mk

# The partitions are B0's, from the main build folder: their views for the tree and the
# repairs, and their routed database and GDS for the merge.
GRADE_PART_VIEWS := $(MAIN_BUILD)/eco/mro_part/views
GRADE_PART_RESULTS := $(MAIN_BUILD)/eco/mro_part/results/asap7/mro_part/base
PART_CFG := mro_part_b0

POWER_SOURCE_CONFIGS := kratie_mro_c0

# own checks, on the C0 top with the B0 partitions and their sign-off run; the spares of the
# top alone, which has no later stepping
GRADE_SIGNOFF_PART := $(MAIN_BUILD)/signoff_b0_part
SPARES_LEVELS = --level $(TOP_CFG) $(BUILD)/kratie_mro/final.def $(BUILD)/kratie_mro/final.def $(SPARE_LIMIT_TOP)
