# sign-off of every level, then the project's own checks
# A stepping built on another folder's partitions reads their sign-off run (grades/grade_c0.mk).
SIGNOFF_PART := $(or $(GRADE_SIGNOFF_PART),$(BUILD)/signoff_part)
SIGNOFF_TOP := $(BUILD)/signoff_top
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
OWN := $(BUILD)/own_checks

ECO_TARGETS ?= eco-part eco-top

# Every run records its figures in runs/signoff.csv. A release run applies the release bars
# and compares its figures with that file instead (make release).
SIGNOFF_FLAGS ?= --record

OWN_CHECKS := flat-timing clock-slew utilization vt-mix ir-split eco-limits spares four-state scan-shift nested-pads \
	hold-area
GRADE_OWN_CHECKS := flat-timing clock-slew utilization vt-mix ir-split spares four-state scan-shift nested-pads \
	hold-area floorplan reset-crossing

.PHONY: signoff signoff-900 signoff-grade release own-checks own-check-cases power-goal-part register-file-timing \
	spare-table $(OWN_CHECKS) same-slot floorplan own-checks-c0 reset-crossing reset-crossing-cases

# A whole sign-off run at the top takes up to 36 GB, so it holds the sign-off lock alone. The
# partitions' runs take far less and share it, beside the builds. The 900 MHz configurations
# and the 1G grade go side by side, each level's build in a make call of its own, so that a
# partition's run goes on beside its top's build. Every run has its thread count pinned and
# writes its line to its grade's summary; the last line fails on any FAIL there and says OPEN
# where a level is open and nothing failed.
SIGNOFF_BUILD_LOG := $(BUILD)/signoff_build.log
SIGNOFF_LOCK ?= $(CURDIR)/$(BUILD)/signoff.lock
GRADE_SUMMARY := $(GRADE_1G_BUILD)/signoff_summary.txt

signoff:
	@mkdir -p $(BUILD) $(GRADE_1G_BUILD)
	+@$(MAKE) --no-print-directory grade-1g-signoff-grade SIGNOFF_LOCK=$(SIGNOFF_LOCK) > $(GRADE_1G_BUILD)/signoff.log 2>&1 & \
	grade=$$!; \
	$(MAKE) --no-print-directory signoff-900; \
	wait $$grade
	@cat $(GRADE_SUMMARY) >> $(SIGNOFF_SUMMARY) 2>/dev/null || echo "FAIL  grade 1G: no summary" >> $(SIGNOFF_SUMMARY)
	+@if $(MAKE) --no-print-directory same-slot > $(OWN)/same-slot.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result  same-slot (grade 1G and C0)" >> $(SIGNOFF_SUMMARY)
	@$(signoff_verdict)

signoff-900:
	@: > $(SIGNOFF_SUMMARY)
	+@if $(MAKE) final-part > $(SIGNOFF_BUILD_LOG) 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result  build: final-part" >> $(SIGNOFF_SUMMARY)
	+@if $(MAKE) eco-part >> $(SIGNOFF_BUILD_LOG) 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result  build: eco-part" >> $(SIGNOFF_SUMMARY)
	+@mkdir -p $(C0_BUILD); { if $(C0_MAKE) final-top; then result=PASS; else result=FAIL; fi; \
		echo "$$result  build: final-top (C0)" >> $(SIGNOFF_SUMMARY); } > $(C0_BUILD)/build.log 2>&1 & \
	c0=$$!; \
	{ if $(MAKE) final-top && $(MAKE) $(ECO_TARGETS); then result=PASS; else result=FAIL; fi; \
		echo "$$result  build: final-top $(ECO_TARGETS)" >> $(SIGNOFF_SUMMARY); } >> $(SIGNOFF_BUILD_LOG) 2>&1 & \
	build=$$!; \
	$(call signoff_level,mro_part,$(SIGNOFF_PART),8,-s); \
	wait $$build; wait $$c0
	@$(call signoff_level,kratie_mro,$(SIGNOFF_TOP),14,-x)
	+@{ $(call signoff_level,mro_part_b0,$(BUILD)/signoff_b0_part,8,-s); } & level=$$!; \
	flock -s $(SIGNOFF_LOCK) $(MAKE) -k -j 2 own-checks > $(OWN).log 2>&1; \
	cat $(OWN)/summary.txt >> $(SIGNOFF_SUMMARY) 2>/dev/null || echo "FAIL  own checks: no summary" >> $(SIGNOFF_SUMMARY); \
	wait $$level
	@$(call signoff_level,kratie_mro_b0,$(BUILD)/signoff_b0_top,14,-x)
	@$(call signoff_level,kratie_mro_c0,$(C0_BUILD)/signoff_top,14,-x)
	+@flock -s $(SIGNOFF_LOCK) $(C0_MAKE) own-checks-c0 > $(C0_BUILD)/own_checks.log 2>&1; \
	sed 's/$$/ (C0)/' $(C0_BUILD)/own_checks/summary.txt >> $(SIGNOFF_SUMMARY) 2>/dev/null \
		|| echo "FAIL  own checks (C0): no summary" >> $(SIGNOFF_SUMMARY)

# own checks of the C0 top with the B0 partitions, at B0's bars, once its run and the B0
# partition's have written their netlists, parasitics and reports; run in the C0 build folder
# (make c0-own-checks-c0)
C0_OWN_CHECKS := flat-timing clock-slew vt-mix ir-split spares four-state scan-shift nested-pads hold-area \
	floorplan reset-crossing

own-checks-c0:
	+$(MAKE) --no-print-directory own-checks OWN_CHECKS='$(C0_OWN_CHECKS)'

# the 1G grade, run in its own build folder by make grade-1g-signoff-grade
signoff-grade:
	@mkdir -p $(BUILD)
	@: > $(SIGNOFF_SUMMARY)
	+@$(MAKE) $(GRADE_DESIGNS) > $(SIGNOFF_BUILD_LOG) 2>&1 || echo "FAIL  build: design descriptions$(GRADE)" >> $(SIGNOFF_SUMMARY)
	+@if $(MAKE) final-part >> $(SIGNOFF_BUILD_LOG) 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result  build: final-part$(GRADE)" >> $(SIGNOFF_SUMMARY)
	+@{ if $(MAKE) final-top; then result=PASS; else result=FAIL; fi; \
		echo "$$result  build: final-top$(GRADE)" >> $(SIGNOFF_SUMMARY); } >> $(SIGNOFF_BUILD_LOG) 2>&1 & \
	build=$$!; \
	$(call signoff_level,$(PART_CFG),$(SIGNOFF_PART),8,-s); \
	wait $$build
	@$(call signoff_level,$(TOP_CFG),$(SIGNOFF_TOP),14,-x)
	+@flock -s $(SIGNOFF_LOCK) $(MAKE) -k -j 2 own-checks OWN_CHECKS='$(GRADE_OWN_CHECKS)' > $(OWN).log 2>&1; \
	sed 's/$$/ (grade 1G)/' $(OWN)/summary.txt >> $(SIGNOFF_SUMMARY) 2>/dev/null \
		|| echo "FAIL  own checks (grade 1G): no summary" >> $(SIGNOFF_SUMMARY)

# FAIL on any FAIL line, else OPEN on any OPEN line, else PASS
define signoff_verdict
if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then verdict=FAIL; \
	elif grep -q '^OPEN' $(SIGNOFF_SUMMARY); then verdict=OPEN; else verdict=PASS; fi; \
	echo "signoff: $$verdict" >> $(SIGNOFF_SUMMARY); cat $(SIGNOFF_SUMMARY); [ $$verdict = PASS ]
endef

release:
	+$(MAKE) signoff SIGNOFF_FLAGS=--release

# The partition's power at the workload and its goals alone, which its planted fault of a
# register file's clocks left running must fail. Placement gives the areas that the goals
# read too.
power-goal-part:
	signoff run signoff/$(PART_CFG).toml --only placement,power,goals --out $(BUILD)/power_goal_part -j 4

# Only SIGNOFF PASS counts: OPEN and PARTIAL exit 0 but leave the level unsigned. Each run
# writes its main figures to runs/signoff.csv, which the next run's record check compares
# against; commit the file after a change that moves them.
# $(call signoff_level,name,out folder,threads,lock mode)
# The lock mode is -s for a partition's run and -x for a top's (flock).
define signoff_level
	flock $(4) $(SIGNOFF_LOCK) signoff run signoff/$(1).toml --out $(2) -j $(3) $(SIGNOFF_FLAGS) > $(2).log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(2).log | tail -1); \
	case "$$verdict" in \
		"SIGNOFF PASS"*) echo "PASS  signoff $(1): $$verdict" ;; \
		"SIGNOFF OPEN"*) echo "OPEN  signoff $(1): $$verdict" ;; \
		*) echo "FAIL  signoff $(1): $${verdict:-no verdict, see $(2).log}" ;; \
	esac >> $(SIGNOFF_SUMMARY)
endef

# own checks
# Each check writes its lines to OWN/NAME.txt. The summary keeps every check's verdict, and
# a check that stopped without one is listed as failed.
own-checks:
	@mkdir -p $(OWN)
	@rm -f $(foreach check,$(OWN_CHECKS),$(OWN)/$(check).txt)
	@status=0; $(MAKE) -k $(OWN_CHECKS) || status=1; \
	for check in $(OWN_CHECKS); do \
		line=$$(tail -1 $(OWN)/$$check.txt 2>/dev/null); \
		case "$$line" in \
			*": PASS") echo "PASS  $$check" ;; \
			*) echo "FAIL  $$check"; status=1 ;; \
		esac; \
	done > $(OWN)/summary.txt; \
	cat $(OWN)/summary.txt; \
	if [ $$status -eq 0 ]; then echo "own checks: PASS"; else echo "own checks: FAIL"; fi; \
	exit $$status

# libraries by corner, every Vt, for the flat sessions
OWN_VTS := RVT LVT SLVT
own_liberty = $(foreach vt,$(OWN_VTS),\
	$(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(SRAM_LIBERTY)

# flat timing and clock slew
# One session for each mode and corner reads the top's final netlist and the partition's,
# with the top's parasitics and one copy of the partition's for each instance.
STA := sta
STA_TIMEOUT_S := 5400
PART_COPIES := u_part0 u_part1 u_part2 u_part3
FLAT_NETLISTS := $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_PART)/layout/final.v
FLAT_MODES := func shift
FLAT_CORNERS := slow:SS fast:FF
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(OWN)/flat/$(mode)_$(firstword $(subst :, ,$(corner))).txt))

# $(call flat_session,report,mode,corner label,kit corner,extra sdc)
define flat_session
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	TIMING_REPORT=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) \
	TIMING_LIBERTY='$(call own_liberty,$(4))' TIMING_NETLISTS='$(abspath $(FLAT_NETLISTS))' TIMING_TOP=kratie_mro \
	TIMING_SPEF='- $(abspath $(SIGNOFF_TOP))/parasitics/$(4).spef $(foreach copy,$(PART_COPIES),$(copy) $(abspath $(SIGNOFF_PART))/parasitics/$(4).spef)' \
	TIMING_SDC='constraints/$(TOP_CFG)_$(2).sdc $(5)' \
	timeout $(STA_TIMEOUT_S) $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(1:.txt=.log) 2>&1 \
	|| { tail -5 $(1:.txt=.log); echo "session $(2) $(3) stopped"; }
endef

define flat_rule
$(OWN)/flat/$(1)_$(2).txt: FORCE
	$$(call flat_session,$$@,$(1),$(2),$(3))
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(eval $(call flat_rule,$(mode),$(firstword $(subst :, ,$(corner))),$(lastword $(subst :, ,$(corner)))))))

flat-timing: $(FLAT_REPORTS)
	@mkdir -p $(OWN)
	python3 scripts/check_flat_timing.py $^ > $(OWN)/$@.txt; status=$$?; cat $(OWN)/$@.txt; exit $$status

clock-slew: $(FLAT_REPORTS)
	@mkdir -p $(OWN)
	python3 scripts/check_clock_slew.py --limit 80 $^ > $(OWN)/$@.txt; status=$$?; cat $(OWN)/$@.txt; exit $$status

# utilization
# The floorplan database is read as it stands, never rebuilt from here.
PART_FLOORPLAN_DB := $(BUILD)/mro_part/results/asap7/mro_part/base/2_floorplan.odb

utilization:
	@mkdir -p $(OWN)/mro_part
	@{ EXPORT_DB=$(PART_FLOORPLAN_DB) EXPORT_DEF=$(OWN)/mro_part/floorplan.def \
		$(ROUTER_RUN) scripts/export_layout.tcl > $(OWN)/mro_part/export.log 2>&1 \
	&& python3 scripts/check_utilization.py --floorplan $(OWN)/mro_part/floorplan.def \
		--final $(SIGNOFF_PART)/layout/final.def --target 52 --band 2; } > $(OWN)/$@.txt; \
	status=$$?; [ -s $(OWN)/$@.txt ] || printf 'FAIL  floorplan: no DEF from %s\nutilization: FAIL\n' \
		$(PART_FLOORPLAN_DB) > $(OWN)/$@.txt; cat $(OWN)/$@.txt; exit $$status

# vt mix
vt-mix:
	@mkdir -p $(OWN)
	python3 scripts/check_vt_mix.py --limit 32 mro_part=$(SIGNOFF_PART)/layout/final.v \
		kratie_mro=$(SIGNOFF_TOP)/layout/final.v > $(OWN)/$@.txt; status=$$?; cat $(OWN)/$@.txt; exit $$status

# static drop, shared between the levels
ir-split:
	@mkdir -p $(OWN)
	python3 scripts/check_ir_split.py --total 3.0 mro_part=$(SIGNOFF_PART)/report.json=1.0 \
		kratie_mro=$(SIGNOFF_TOP)/report.json=2.0 > $(OWN)/$@.txt; status=$$?; cat $(OWN)/$@.txt; exit $$status

# B0 ECO limits, against the routed A0 layout of each level
ECO_LIMITS_PART_START ?= $(BUILD)/mro_part/final.def
ECO_LIMITS_PART ?= $(ECO_PART_DEF)
ECO_LIMITS_TOP_START ?= $(BUILD)/kratie_mro/final.def
ECO_LIMITS_TOP ?= $(ECO_TOP_DEF)
ECO_LEF = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

eco-limits:
	@mkdir -p $(OWN)
	@{ status=0; \
	echo "INFO  level mro_part"; \
	python3 scripts/check_eco_limits.py --start $(ECO_LIMITS_PART_START) --eco $(ECO_LIMITS_PART) \
		--clocks clk_core --lef $(ECO_LEF) || status=1; \
	echo "INFO  level kratie_mro"; \
	python3 scripts/check_eco_limits.py --start $(ECO_LIMITS_TOP_START) --eco $(ECO_LIMITS_TOP) \
		--clocks clk_core clk_bm --lef $(ECO_LEF) $(PART_VIEWS)/mro_part.lef || status=1; \
	if [ $$status -eq 0 ]; then echo "eco limits: PASS"; else echo "eco limits: FAIL"; fi; \
	exit $$status; } > $(OWN)/$@.txt; status=$$?; cat $(OWN)/$@.txt; exit $$status

# spare cells
# Count, share and reach of the spares in the final DEFs of A0 and B0 at each level, and
# their places in B0 against A0. The limits of reach follow from each level's grid
# (flow/*/config.mk): half the diagonal of a grid cell and the 2.5 um of an island, 20 um
# on the partition's 19.6 um grid and 24 um on the top's 30 um grid. A 20 um reach at the
# top needs a 24 um grid, whose islands along the edge bands and the channel come to about
# 2.8% of its logic cells, over the 2.5% that the check allows.
SPARE_LIMIT_PART := 20
SPARE_LIMIT_TOP := 24

# The 1G grade has no later stepping, so its layouts stand in for both.
SPARES_PART_LATER ?= $(ECO_PART_DEF)
SPARES_TOP_LATER ?= $(ECO_TOP_DEF)

# C0, which has no partition of its own, judges its top alone (grades/grade_c0.mk).
OWN_PART_LEF ?= $(PART_VIEWS)/mro_part.lef
SPARES_OPTIONS ?=
SPARES_LEVELS ?= --level $(PART_CFG) $(BUILD)/mro_part/final.def $(SPARES_PART_LATER) $(SPARE_LIMIT_PART) \
	--level $(TOP_CFG) $(BUILD)/kratie_mro/final.def $(SPARES_TOP_LATER) $(SPARE_LIMIT_TOP)

spares:
	@mkdir -p $(OWN)
	python3 scripts/check_spares.py --lef $(ECO_LEF) $(OWN_PART_LEF) $(SPARES_OPTIONS) $(SPARES_LEVELS) \
		> $(OWN)/$@.txt; status=$$?; cat $(OWN)/$@.txt; exit $$status

# The integration notes include this table of the spare islands of both levels.
spare-table: $(BUILD)/mro_part/final.def $(BUILD)/kratie_mro/final.def
	python3 scripts/spare_table.py --level mro_part $(BUILD)/mro_part/final.def \
		--level kratie_mro $(BUILD)/kratie_mro/final.def > doc/spare_islands.rst.new
	mv doc/spare_islands.rst.new doc/spare_islands.rst

# DRC markers on the register files inside the partitions
# At the top the partition's GDS holds its register files as empty cells, so the supply via
# pads on their M4 straps stand alone there, while the partition's own run takes the macros
# as their LEF pins. Every marker of the rule must lie on those pins.
NESTED_PAD_RULE := M4.W.3

nested-pads:
	@mkdir -p $(OWN)
	python3 scripts/check_nested_pads.py --violations $(SIGNOFF_TOP)/drc/violations.txt \
		--rule $(NESTED_PAD_RULE) --top-def $(SIGNOFF_TOP)/layout/final.def \
		--block mro_part=$(SIGNOFF_PART)/layout/final.def --macro fakeregfile_128x64 \
		--macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --layer M4 > $(OWN)/$@.txt; \
	status=$$?; cat $(OWN)/$@.txt; exit $$status

# four-state simulation of the RTL top from reset
FOUR_STATE_BENCH := tests/four_state/four_state_tb.sv
KIT_SEQ_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call four_state_list,list,rtl folder)
define four_state_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(patsubst rtl/%,$(2)/%,$(TOP_RTL)) models/fakeregfile_128x64.sv $(KIT_SEQ_MODEL) \
		$(FOUR_STATE_BENCH) > $(1)
endef

four-state:
	$(call four_state_list,$(OWN)/four_state/files.f,rtl)
	$(SIMULATE) $(OWN)/four_state/files.f four_state_tb $(OWN)/four_state/sim.log > $(OWN)/$@.txt; \
	status=$$?; cat $(OWN)/$@.txt; exit $$status

# scan shift through every chain of both levels
scan-shift:
	@mkdir -p $(OWN)
	@{ status=0; \
	python3 scripts/scan_shift.py --top mro_part --netlist $(SIGNOFF_PART)/layout/final.v \
		--models models/fakeregfile_128x64.sv --out $(OWN)/scan/mro_part --simulate '$(SIMULATE)' || status=1; \
	python3 scripts/scan_shift.py --top kratie_mro --netlist $(FLAT_NETLISTS) \
		--models models/fakeregfile_128x64.sv --out $(OWN)/scan/kratie_mro --simulate '$(SIMULATE)' || status=1; \
	if [ $$status -eq 0 ]; then echo "scan shift: PASS"; else echo "scan shift: FAIL"; fi; \
	exit $$status; } > $(OWN)/$@.txt; status=$$?; cat $(OWN)/$@.txt; exit $$status

# reset crossings of the top's synthesized netlist (design review R44)
# Each reset pin, and every register that it clears at once, may reach a register of the
# other clock that it does not clear only through a synchronizer's first stage. The C0 and 1G
# tops carry the mend and must pass; A0, whose netlist B0 keeps, and B2's resynthesis keep the
# erratum, and reset-crossing-cases holds them as the check's bad inputs.
RESET_CROSSING_NETLIST ?= $(TOP_SYNTH)/synth.v
reset_crossing = python3 scripts/check_reset_crossing.py $(1) $(addprefix --liberty ,$(call own_liberty,SS)) \
	--blackbox rtl/part/mro_part.sv --clock clk_core --clock clk_bm --reset rst_core_n=clk_core \
	--reset rst_bm_n=clk_bm --output-domain 'clk_bm=frh_*,scan_out[20]' --output-domain 'clk_core=*'

reset-crossing: synth-top
	@mkdir -p $(OWN)
	$(call reset_crossing,$(RESET_CROSSING_NETLIST)) > $(OWN)/$@.txt; status=$$?; cat $(OWN)/$@.txt; exit $$status

reset-crossing-cases: synth-top synth-b2
	$(call expect_failure,own_reset_crossing_gate,python3 scripts/check_reset_crossing.py \
		tests/cases/own_reset_crossing_gate/netlist.v $(addprefix --liberty ,$(call own_liberty,SS)) \
		--clock clk_a --clock clk_b --reset rst_a_n=clk_a --output-domain 'clk_b=q_*')
	$(call expect_failure,own_reset_crossing_a0,$(call reset_crossing,$(TOP_SYNTH)/synth.v))
	$(call expect_failure,own_reset_crossing_b2,$(call reset_crossing,$(B2_SYNTH)/1_2_yosys.v))

# hold buffers against the cell area of each level
hold-area:
	@mkdir -p $(OWN)
	python3 scripts/check_hold_area.py --lef $(ECO_LEF) $(OWN_PART_LEF) --limit 8 \
		--level $(PART_CFG) $(SIGNOFF_PART)/layout/final.def --level $(TOP_CFG) $(SIGNOFF_TOP)/layout/final.def \
		> $(OWN)/$@.txt; status=$$?; cat $(OWN)/$@.txt; exit $$status

# floorplan of both levels as placed, scan chains included; of the top alone where the
# partitions come from another folder (C0)
FLOORPLAN_PART := $(if $(GRADE_PART_VIEWS),,$(BUILD)/mro_part/placed.def)

floorplan: $(FLOORPLAN_PART) $(BUILD)/kratie_mro/placed.def
	@mkdir -p $(OWN)
	@{ status=0; \
	$(if $(FLOORPLAN_PART),python3 scripts/check_floorplan.py --def $(FLOORPLAN_PART) --config flow/mro_part/config.mk \
		--lef $(LAYOUT_LEF) --stitched || status=1;) \
	python3 scripts/check_floorplan.py --def $(BUILD)/kratie_mro/placed.def --config flow/kratie_mro/config.mk \
		--part-config flow/mro_part/config.mk --lef $(LAYOUT_LEF) $(PART_VIEWS)/mro_part.lef || status=1; \
	if [ $$status -eq 0 ]; then echo "floorplan: PASS"; else echo "floorplan: FAIL"; fi; \
	exit $$status; } > $(OWN)/$@.txt 2>&1; status=$$?; cat $(OWN)/$@.txt; exit $$status

# bad inputs
# Every case must fail its check, with the line that its expect file names.
CASE_OUT := $(OWN)/cases
PART_SCAN_NETLIST ?= $(SIGNOFF_PART)/layout/final.v

# $(call expect_failure,case,command)
define expect_failure
	@mkdir -p $(CASE_OUT)
	@if $(2) > $(CASE_OUT)/$(1).txt 2>&1; then \
		echo "FAIL  $(1): the check passed"; exit 1; \
	elif grep -qF "$$(cat tests/cases/$(1)/expect)" $(CASE_OUT)/$(1).txt; then \
		echo "PASS  $(1): failed as expected"; \
	else \
		echo "FAIL  $(1): failed without the expected line"; tail -5 $(CASE_OUT)/$(1).txt; exit 1; \
	fi
endef

own-check-cases:
	$(call expect_failure,own_utilization,python3 scripts/check_utilization.py \
		--floorplan tests/cases/own_utilization/floorplan.def --final tests/cases/own_utilization/floorplan.def)
	$(call expect_failure,own_vt_mix,python3 scripts/check_vt_mix.py tiny=tests/cases/own_vt_mix/netlist.v)
	$(call expect_failure,own_nested_pads,python3 scripts/check_nested_pads.py \
		--violations tests/cases/own_nested_pads/violations.txt --rule M4.W.3 \
		--top-def tests/cases/own_nested_pads/top.def --block mro_part=tests/cases/own_nested_pads/block.def \
		--macro fakeregfile_128x64 --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --layer M4)
	$(call expect_failure,own_ir_split_over,python3 scripts/check_ir_split.py \
		mro_part=tests/cases/own_ir_split_over/report.json=1.0)
	$(call expect_failure,own_ir_split_missing,python3 scripts/check_ir_split.py \
		mro_part=tests/cases/own_ir_split_missing/report.json=1.0)
	$(call expect_failure,own_eco_moved,python3 scripts/check_eco_limits.py --clocks clk_core \
		--start tests/cases/own_eco_moved/start.def --eco tests/cases/own_eco_moved/eco.def)
	$(call expect_failure,own_eco_clock,python3 scripts/check_eco_limits.py --clocks clk_core \
		--start tests/cases/own_eco_clock/start.def --eco tests/cases/own_eco_clock/eco.def)
	$(call expect_failure,own_spares_missing,python3 scripts/check_spares.py --level case \
		tests/cases/own_spares_missing/a0.def tests/cases/own_spares_missing/a0.def 20)
	$(call expect_failure,own_spares_share,python3 scripts/check_spares.py --level case \
		tests/cases/own_spares_share/a0.def tests/cases/own_spares_share/a0.def 20)
	$(call expect_failure,own_spares_distance,python3 scripts/check_spares.py --level case \
		tests/cases/own_spares_distance/a0.def tests/cases/own_spares_distance/a0.def 20)
	$(call expect_failure,own_spares_wired,python3 scripts/check_spares.py --level case \
		tests/cases/own_spares_wired/a0.def tests/cases/own_spares_wired/a0.def 20)
	$(call expect_failure,own_spares_moved,python3 scripts/check_spares.py --level case \
		tests/cases/own_spares_moved/a0.def tests/cases/own_spares_moved/b0.def 20)
	$(call expect_failure,own_spares_used_moved,python3 scripts/check_spares.py --count-used --later B2 --level case \
		tests/cases/own_spares_moved/a0.def tests/cases/own_spares_moved/b0.def 20)
	$(call expect_failure,own_endpoint_slack_empty,python3 scripts/endpoint_slack.py tests/cases/own_endpoint_slack_empty \
		queues='g_bank[0].u_bank.dec_fill*/D')
	$(call expect_failure,own_scan_chains_spare_chained,python3 scripts/check_scan_chains.py \
		tests/cases/own_scan_chains_spare_chained/partition.def)
	$(call expect_failure,own_scan_chains_spare_clocked,python3 scripts/check_scan_chains.py \
		tests/cases/own_scan_chains_spare_clocked/partition.def)
	$(call expect_failure,own_scan_chains_left,python3 scripts/check_scan_chains.py \
		tests/cases/own_scan_chains_left/partition.def)
	@rm -rf $(CASE_OUT)/four_state && mkdir -p $(CASE_OUT)/four_state && cp -r rtl $(CASE_OUT)/four_state/rtl
	patch -s -p1 -d $(CASE_OUT)/four_state < tests/cases/own_four_state/skid_reset.patch
	$(call four_state_list,$(CASE_OUT)/four_state/files.f,$(CASE_OUT)/four_state/rtl)
	$(call expect_failure,own_four_state,$(SIMULATE) $(CASE_OUT)/four_state/files.f four_state_tb $(CASE_OUT)/four_state/sim.log)
	@for pin in SI SE; do \
		python3 tests/cases/own_scan_shift/cut_chain.py $(PART_SCAN_NETLIST) $(CASE_OUT)/scan_cut_$$pin.v $$pin || exit 1; \
	done
	$(call expect_failure,own_scan_shift,python3 scripts/scan_shift.py --top mro_part \
		--netlist $(CASE_OUT)/scan_cut_SI.v --models models/fakeregfile_128x64.sv \
		--out $(CASE_OUT)/scan_cut_SI --simulate '$(SIMULATE)')
	$(call expect_failure,own_scan_shift,python3 scripts/scan_shift.py --top mro_part \
		--netlist $(CASE_OUT)/scan_cut_SE.v --models models/fakeregfile_128x64.sv \
		--out $(CASE_OUT)/scan_cut_SE --simulate '$(SIMULATE)')
	python3 tests/cases/own_scan_shift_spare/rename_flop.py $(PART_SCAN_NETLIST) $(CASE_OUT)/scan_spare.v
	$(call expect_failure,own_scan_shift_spare,python3 scripts/scan_shift.py --top mro_part \
		--netlist $(CASE_OUT)/scan_spare.v --models models/fakeregfile_128x64.sv \
		--out $(CASE_OUT)/scan_spare --simulate '$(SIMULATE)')
	$(call flat_session,$(CASE_OUT)/flat_timing.txt,func,slow,SS,tests/cases/own_flat_timing/extra.sdc)
	$(call expect_failure,own_flat_timing,python3 scripts/check_flat_timing.py $(CASE_OUT)/flat_timing.txt)
	$(call flat_session,$(CASE_OUT)/clock_slew.txt,func,slow,SS,tests/cases/own_clock_slew/extra.sdc)
	$(call expect_failure,own_clock_slew,python3 scripts/check_clock_slew.py $(CASE_OUT)/clock_slew.txt)
	$(call expect_failure,own_hold_area_over,python3 scripts/check_hold_area.py --limit 8 \
		--level tiny tests/cases/own_hold_area_over/final.def)
	$(call expect_failure,own_same_slot_pin,python3 scripts/check_same_slot.py \
		--lef-reference tests/cases/own_same_slot_pin/reference.lef --lef-candidate tests/cases/own_same_slot_pin/candidate.lef)
	$(call expect_failure,own_same_slot_macro,python3 scripts/check_same_slot.py \
		--def-reference tests/cases/own_same_slot_macro/reference.def --def-candidate tests/cases/own_same_slot_macro/candidate.def)
	$(MAKE) --no-print-directory reset-crossing-cases
	@echo "own check cases: PASS"

# register file pins
# Slack at the register files' inputs and outputs, their clock pins' slew and their mean
# clock arrival beside the flops', for each configuration at SS and FF, from its sign-off
# run's netlist and parasitics, the 1G grade's from its own build folder. A record for the
# run notes, judged by no limit here.
RF := $(BUILD)/register_files
RF_CONFIGS := mro_part:$(SIGNOFF_PART):mro_part_func: \
	mro_part_b0:$(BUILD)/signoff_b0_part:mro_part_b0_func: \
	kratie_mro:$(SIGNOFF_TOP):kratie_mro_func:$(BUILD)/mro_part/views \
	kratie_mro_b0:$(BUILD)/signoff_b0_top:kratie_mro_b0_func:$(BUILD)/eco/mro_part/views \
	kratie_mro_c0:$(C0_BUILD)/signoff_top:kratie_mro_c0_func:$(BUILD)/eco/mro_part/views \
	mro_part_1g:$(GRADE_1G_BUILD)/signoff_part:mro_part_1g_func: \
	kratie_mro_1g:$(GRADE_1G_BUILD)/signoff_top:kratie_mro_1g_func:$(GRADE_1G_BUILD)/mro_part/views
RF_CORNERS := SS:slow FF:fast
RF_REPORTS := $(foreach config,$(RF_CONFIGS),$(foreach corner,$(RF_CORNERS),\
	$(RF)/$(word 1,$(subst :, ,$(config)))_$(word 1,$(subst :, ,$(corner))).txt))

# $(call rf_rule,config,sign-off folder,sdc,partition views or empty,kit corner,view corner)
define rf_rule
$(RF)/$(1)_$(5).txt: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	RF_REPORT=$$@ RF_TOP=$(if $(4),kratie_mro,mro_part) RF_NETLIST=$(2)/layout/final.v RF_SPEF=$(2)/parasitics/$(5).spef \
	RF_LIBERTY='$$(call own_liberty,$(5)) $(if $(4),$(4)/mro_part_$(6).lib)' RF_SDC=constraints/$(3).sdc \
	timeout 1800 $(STA) -no_init -no_splash -exit scripts/register_file_timing.tcl > $$(@:.txt=.log) 2>&1 \
		|| { tail -5 $$(@:.txt=.log); exit 1; }
endef

$(foreach config,$(RF_CONFIGS),$(foreach corner,$(RF_CORNERS),$(eval $(call rf_rule,$(word 1,$(subst :, ,$(config))),$(word 2,$(subst :, ,$(config))),$(word 3,$(subst :, ,$(config))),$(word 4,$(subst :, ,$(config))),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))))

register-file-timing: $(RF_REPORTS)
	@for report in $^; do printf '%s ' $$(basename $$report .txt); grep -v '^end' $$report | tr '\n' ' '; echo; done | tee $(RF)/summary.txt
