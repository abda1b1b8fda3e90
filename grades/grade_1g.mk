# speed grade 1G: clk_core at 1.000 ns in the outlines, pins and macro places of the 900 MHz
# layouts, built in a folder of its own by make grade-1g-TARGET (mk/grade.mk)

# SLVT is read everywhere and open to the layout's repairs, never to synthesis, so that it
# lands on the paths that miss after placement.
LIBERTY_VTS := RVT LVT SLVT
GRADE_SYNTH_DONT_USE := *_ASAP7_75t_SL

GRADE_PART_CONFIG := flow/mro_part_1g/config.mk flow/mro_part_1g/grade.mk
GRADE_PART_BACKEND := flow/mro_part_1g/backend.mk flow/mro_part_1g/grade.mk flow/mro_part_1g/post_cts.tcl
GRADE_TOP_CONFIG := flow/kratie_mro_1g/config.mk flow/kratie_mro_1g/grade.mk flow/kratie_mro_1g/floorplan_done.tcl flow/kratie_mro_1g/east_strip.tcl flow/kratie_mro_1g/global_place_done.tcl flow/kratie_mro_1g/cts_done.tcl flow/flop_vt.tcl

# The top is built from the reset-crossing copy: the B2 sources, which the B1 and B2 patches
# make, with the reset-crossing mend (mk/reset_crossing.mk). Both levels' design descriptions
# are written at 1.000 ns from the 900 MHz ones (mk/grade.mk).
GRADE_TOP_DESIGN := $(BUILD)/rc/src/design_1g.json
GRADE_PART_DESIGN := $(BUILD)/designs/mro_part.json
GRADE_DESIGNS := $(GRADE_PART_DESIGN) $(GRADE_TOP_DESIGN)

POWER_SOURCE_CONFIGS := kratie_mro_1g

# SLVT has a scan twin of the smallest flop only, so its flops stay out.
GRADE_FLOW_DONT_USE := DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
GRADE_LAYOUT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# own checks
# The grade has no later stepping: its spares are judged against its own layouts.
SPARES_PART_LATER = $(BUILD)/mro_part/final.def
SPARES_TOP_LATER = $(BUILD)/kratie_mro/final.def
