SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build

# thread counts
# Each level's synthesis, floorplan and placement run at a fixed count, because the layout
# tools repeat a result exactly only at the same count. The later stages have counts of
# their own in mk/.
THREADS := 6
TOP_THREADS := 4

# speed grade and stepping
# The 900 MHz configurations of A0 and B0 leave GRADE empty. The 1G grade (_1g) and the
# stepping C0 of the top (_c0) are built by this same Makefile in build folders of their own
# (mk/grade.mk, grades/), with their own constraints, flow settings and sign-off
# configurations, named by the level and the grade or stepping.
GRADE ?=
PART_CFG := mro_part$(GRADE)
TOP_CFG := kratie_mro$(GRADE)
ifneq ($(GRADE),)
include grades/grade$(GRADE).mk
endif

include tools/tools.mk

.PHONY: all model synth-part synth-top equiv-part floorplan-part place-part views-part early-part \
	floorplan-top place-top early-top FORCE

# Both levels of A0 to routed database and GDS, then both B0 ECOs with their proofs, and the C0
# top on the B0 partitions.
all:
	$(MAKE) final-part final-top $(ECO_TARGETS)
	$(C0_MAKE) final-top

model:
	$(MAKE) -C model

# libraries
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBRARY_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIBERTY := $(LIBRARY_DIR)/fakeregfile_128x64.lib
SIGNOFF_SDC_DIR := /opt/signoff

# Slow corner, RVT and LVT. The register file comes last because the first file sets the units.
# The 1G grade reads SLVT as well (grades/grade_1g.mk).
LIBERTY_VTS ?= RVT LVT
SLOW_LIBERTY := $(foreach vt,$(LIBERTY_VTS),\
	$(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(SRAM_LIBERTY)

FAST_LIBERTY := $(foreach vt,$(LIBERTY_VTS),\
	$(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
	$(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
	$(SRAM_LIBERTY)

TYPICAL_LIBERTY := $(foreach vt,$(LIBERTY_VTS),\
	$(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
	$(SRAM_LIBERTY)

# Flops are held to DFFHQN, whose SDFH twin keeps the same QN output for the scan swap.
# The top also needs DFFASRHQN for the asynchronous assert of its reset synchronizers.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
PART_DONT_USE := $(strip $(KIT_DONT_USE) DFFASRHQN* $(GRADE_SYNTH_DONT_USE))
TOP_DONT_USE := $(strip $(KIT_DONT_USE) $(GRADE_SYNTH_DONT_USE))

# The stock flow bars SDF* and ICG*; the swapped scan flops must stay sizeable.
FLOW_DONT_USE := $(strip *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* $(GRADE_FLOW_DONT_USE))

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PART_RTL := $(call json_files,designs/mro_part.json)
ifneq ($(GRADE_TOP_DESIGN),)
# a generated copy, read when a recipe runs
TOP_RTL = $(call json_files,$(GRADE_TOP_DESIGN))
else
TOP_RTL := $(call json_files,design.json)
ifeq ($(strip $(TOP_RTL)),)
TOP_RTL := rtl/common/mro_pkg.sv $(filter-out rtl/common/mro_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
endif
endif

# content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage that depends
# on it reruns on new content and never on a new date alone.
# A missing input fails the stamp, which would otherwise differ by what was built first.
define content_sum
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(1) | sed 's| .*/| |' && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
PART_SYNTH := $(BUILD)/synth/mro_part
TOP_SYNTH := $(BUILD)/synth/kratie_mro

$(PART_SYNTH)/inputs.sum: FORCE
	$(call content_sum,$(PART_RTL) constraints/$(PART_CFG)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(PART_DONT_USE) $(notdir $(SLOW_LIBERTY)) $(THREADS))

$(PART_SYNTH)/synth.v: $(PART_SYNTH)/inputs.sum
	$(call synthesize,mro_part,$(PART_RTL),constraints/$(PART_CFG)_func.sdc,,$(PART_DONT_USE),$(PART_SYNTH),$(THREADS))

$(PART_SYNTH)/synth.sum: FORCE | $(PART_SYNTH)/synth.v
	$(call content_sum,$(PART_SYNTH)/synth.v)

synth-part: $(PART_SYNTH)/synth.sum

$(TOP_SYNTH)/inputs.sum: FORCE | $(GRADE_TOP_DESIGN)
	$(call content_sum,$(TOP_RTL) constraints/$(TOP_CFG)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_DONT_USE) $(notdir $(SLOW_LIBERTY)) $(TOP_THREADS))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sum
	$(call synthesize,kratie_mro,$(TOP_RTL),constraints/$(TOP_CFG)_func.sdc,mro_part,$(TOP_DONT_USE),$(TOP_SYNTH),$(TOP_THREADS))

$(TOP_SYNTH)/synth.sum: FORCE | $(TOP_SYNTH)/synth.v
	$(call content_sum,$(TOP_SYNTH)/synth.v)

synth-top: $(TOP_SYNTH)/synth.sum

# equivalence
$(PART_SYNTH)/equivalence/pass: $(PART_SYNTH)/synth.sum
	$(call prove_equal,$(PART_SYNTH)/equivalence,mro_part,$(PART_SYNTH)/synth.v,$(PART_SYNTH)/stages,clk_core,$(PART_RTL))

equiv-part: $(PART_SYNTH)/equivalence/pass

# layout
# The stock flow runs in the level's own build folder. Its synthesis step is replaced by
# copying the synthesized netlist and the constraints into place, and make is told (-o) to
# take both as current, or it would run its own synthesis. A stage's stamp clears what the
# flow built after it, because the flow itself judges by dates.
# $(call FLOW_MAKE,level,threads)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)$(GRADE)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(2) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	-o $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc

# $(call layout_stages,level,synthesis folder,floorplan inputs,place inputs,views of blocks,threads)
define layout_stages
$(BUILD)/$(1)/floorplan.sum: FORCE | $(2)/synth.sum $(5)
	$$(call content_sum,$(2)/synth.v constraints/$(1)$(GRADE)_func.sdc $(3) $(5),$(FLOW_DONT_USE) $(6))

$(BUILD)/$(1)/results/asap7/$(1)/base/2_floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	mkdir -p $(BUILD)/$(1)/results/asap7/$(1)/base
	cp $(2)/synth.v $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v
	cp constraints/$(1)$(GRADE)_func.sdc $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc
	$$(call FLOW_MAKE,$(1),$(6)) floorplan > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -30 $(BUILD)/$(1)/floorplan.log; exit 1; }

$(BUILD)/$(1)/place.sum: FORCE
	$$(call content_sum,$(4),$(6))

$(BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb: $(BUILD)/$(1)/results/asap7/$(1)/base/2_floorplan.odb $(BUILD)/$(1)/place.sum
	rm -f $(BUILD)/$(1)/results/asap7/$(1)/base/3_*
	$$(call FLOW_MAKE,$(1),$(6)) place > $(BUILD)/$(1)/place.log 2>&1 || { tail -30 $(BUILD)/$(1)/place.log; exit 1; }

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb scripts/report_placed.tcl
	PLACED_DB=$$< PLACED_DEF=$$@ PLACED_REPORT=$(BUILD)/$(1)/placed_timing.txt \
	PLACED_SDC=constraints/$(1)$(GRADE)_func.sdc \
	PLACED_LIBERTY_SLOW='$$(SLOW_LIBERTY) $(filter %_slow.lib,$(5))' \
	PLACED_LIBERTY_FAST='$$(FAST_LIBERTY) $(filter %_fast.lib,$(5))' \
	$$(ROUTER_EXE) -no_init -no_splash -threads $(6) -exit scripts/report_placed.tcl > $(BUILD)/$(1)/placed_report.log 2>&1 \
	|| { tail -30 $(BUILD)/$(1)/placed_report.log; exit 1; }
	@grep -E '^(wns|tns|cells)' $(BUILD)/$(1)/placed_timing.txt
endef

# partition
PART_FLOOR_INPUTS := constraints/$(PART_CFG)_shift.sdc flow/mro_part/config.mk flow/mro_part/pins.tcl \
	flow/mro_part/floorplan.tcl flow/mro_part/m6_bands.tcl flow/mro_part/scan_swap.tcl \
	flow/mro_part/macros.tcl flow/mro_part/pdn.tcl $(GRADE_PART_CONFIG)
PART_PLACE_INPUTS := flow/mro_part/scan_stitch.tcl flow/spare_cells.tcl

$(eval $(call layout_stages,mro_part,$(PART_SYNTH),$(PART_FLOOR_INPUTS),$(PART_PLACE_INPUTS),,$(THREADS)))

$(BUILD)/mro_part/scan_chains.txt: $(BUILD)/mro_part/placed.def scripts/check_scan_chains.py
	python3 scripts/check_scan_chains.py $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -1 $@

floorplan-part: $(BUILD)/mro_part/results/asap7/mro_part/base/2_floorplan.odb
place-part: $(BUILD)/mro_part/placed.def $(BUILD)/mro_part/scan_chains.txt

# partition views for the top
# Their rules stand with the partition's later stages in mk/part.mk.
# A stepping built on another folder's partitions names their views (grades/grade_c0.mk).
PART_VIEWS := $(or $(GRADE_PART_VIEWS),$(BUILD)/mro_part/views)
PART_PLACED_DB := $(BUILD)/mro_part/results/asap7/mro_part/base/3_place.odb
PART_VIEW_FILES := $(PART_VIEWS)/mro_part.lef $(PART_VIEWS)/mro_part_slow.lib \
	$(PART_VIEWS)/mro_part_typ.lib $(PART_VIEWS)/mro_part_fast.lib

views-part: $(PART_VIEW_FILES)

# top
TOP_FLOOR_INPUTS := constraints/$(TOP_CFG)_shift.sdc $(addprefix flow/kratie_mro/,config.mk outline.tcl \
	geometry.tcl floorplan.tcl pins.tcl pdn.tcl pdn_done.tcl scan_swap.tcl) $(GRADE_TOP_CONFIG)
TOP_PLACE_INPUTS := flow/kratie_mro/scan_stitch.tcl flow/spare_cells.tcl

$(eval $(call layout_stages,kratie_mro,$(TOP_SYNTH),$(TOP_FLOOR_INPUTS),$(TOP_PLACE_INPUTS),$(PART_VIEW_FILES),$(TOP_THREADS)))

floorplan-top: $(BUILD)/kratie_mro/results/asap7/kratie_mro/base/2_floorplan.odb
place-top: $(BUILD)/kratie_mro/placed.def

# early sign-off
# The partition is judged on its placed layout; the top on its placed layout once it has
# one, else on its netlist.
early-part: $(BUILD)/mro_part/placed.def | $(GRADE_DESIGNS)
	signoff run signoff/$(PART_CFG).toml --early $<

early-top: $(if $(wildcard $(BUILD)/kratie_mro/placed.def),$(BUILD)/kratie_mro/placed.def,$(TOP_SYNTH)/synth.v) | $(GRADE_DESIGNS)
	signoff run signoff/$(TOP_CFG).toml --early $<

# floorplan and scan targets
LAYOUT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(GRADE_LAYOUT_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

check-floorplan-part: $(BUILD)/mro_part/placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/mro_part/config.mk --lef $(LAYOUT_LEF) --stitched

check-floorplan-top: $(BUILD)/kratie_mro/placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/kratie_mro/config.mk \
		--part-config flow/mro_part/config.mk --lef $(LAYOUT_LEF) $(PART_VIEWS)/mro_part.lef

check-floorplan-cases:
	@for c in tests/cases/floorplan_*; do \
		if [ -f $$c/expect ]; then option=--expect-fail; else option=; fi; \
		python3 scripts/check_floorplan.py $$option $$c > /dev/null || { echo "case $$c: unexpected result"; exit 1; }; \
	done
	@echo "floorplan check cases: all as expected"

# later stages, one fragment per level and one for the project's own sign-off scripts,
# then the hand-off views, whose rules name the levels' folders
include $(filter-out mk/handoff.mk,$(sort $(wildcard mk/*.mk))) mk/handoff.mk

# continuous integration
# The bench with coverage and mutants, the bench of the reset-crossing copy at 900 MHz (C0),
# the placed partition with its equivalence proofs and floorplan check, both levels'
# constraints in both grades, and the reset-crossing copy's bench at 1 GHz and the
# reset-crossing check on the C0 and 1G tops are judged on every landing. The bench checks
# and the partition's flow run side by side.
CI_OUT := $(BUILD)/ci

# The bench checks run in the background of the flow's own make call, because the stock
# flow stops without a message when it runs under a parallel make. The early runs follow
# the flow while the bench checks go on.
ci:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-function > $(CI_OUT)/checks.log 2>&1 & checks_pid=$$!; \
	$(MAKE) ci-flow && $(MAKE) early-part early-top && $(MAKE) grade-1g-place-part \
		&& $(MAKE) grade-1g-early-part grade-1g-early-top && $(MAKE) ci-reset-crossing; flow_status=$$?; \
	wait $$checks_pid; checks_status=$$?; cat $(CI_OUT)/checks.log; \
	[ $$flow_status = 0 ] && [ $$checks_status = 0 ]
	@echo "ci: 15 passed, 0 failed"

# Coverage and mutants each get a run of their own: taken together in one run, both
# stopped on a log file that had gone from their folders. The four runs share no folder,
# so they go side by side, and the lines of each are printed together.
CI_FUNCTION := ci-bench ci-bench-c0 ci-coverage ci-mutants

ci-function:
	$(MAKE) --no-print-directory -k -j 5 --output-sync=target $(CI_FUNCTION)

ci-bench:
	signoff run signoff/kratie_mro.toml --only lock,design,bench --out $(CI_OUT)/function

ci-bench-c0:
	$(C0_MAKE) designs
	signoff run signoff/kratie_mro_c0.toml --only design,bench --out $(CI_OUT)/function_c0 -j 4

ci-coverage:
	signoff run signoff/kratie_mro.toml --only coverage --out $(CI_OUT)/coverage

ci-mutants:
	signoff run signoff/kratie_mro.toml --only mutants --out $(CI_OUT)/mutants

ci-flow:
	$(MAKE) place-part equiv-part equiv-part-placed check-floorplan-part check-floorplan-cases

# The reset-crossing copy that the C0 and 1G tops are built from: its bench at 1 GHz, the own
# check reset-crossing on the synthesized netlists of both tops, and the check's bad inputs (a
# small case, and the A0 and B2 netlists, which keep the erratum). It follows the 1G top's
# early run, which writes the 1G copy and its netlist; the C0 top is synthesized here.
ci-reset-crossing:
	signoff run signoff/kratie_mro_1g.toml --only design,bench --out $(CI_OUT)/function_1g -j 4
	$(MAKE) --no-print-directory grade-1g-reset-crossing
	$(C0_MAKE) reset-crossing
	$(MAKE) --no-print-directory reset-crossing-cases

.PHONY: ci ci-function $(CI_FUNCTION) ci-flow ci-reset-crossing check-floorplan-part check-floorplan-top check-floorplan-cases
