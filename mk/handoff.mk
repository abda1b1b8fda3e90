# hand-off views of both levels and every stepping
# Each configuration's views are written from its final database into HANDOFF/CONFIG: GDS,
# LEF, Liberty at each corner, the netlist, SPEF at each corner, and SDC for each mode and
# corner. The databases are taken as they stand, by content stamps, so that make handoff
# never starts a layout stage: build them first (make signoff). The A0 partition's views
# come by their own rules in mk/part.mk, which write them again from the final database
# when it is newer. The B0 partition's views are taken as they stand too, because their
# rules reach back into the ECO.
# A top is delivered with the partition only when its GDS holds that partition's own
# layout, which the GDS check compares.
HANDOFF := $(BUILD)/handoff
HANDOFF_CONFIGS := mro_part mro_part_b0 kratie_mro kratie_mro_b0 kratie_mro_c0 mro_part_1g kratie_mro_1g
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4
HANDOFF_JOBS := 4
HANDOFF_ROUTER_RUN = $(ROUTER_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CHECK_ROUTER_RUN = $(ROUTER_EXE) -no_init -no_splash -threads 1 -exit
HANDOFF_SESSION_TIMEOUT_S := 3600
HANDOFF_SITE := asap7sc7p5t
HANDOFF_EMPTY_CELLS := fakeregfile_128x64
HANDOFF_LAYOUT_LEF := $(LAYOUT_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# every Vt, for the 1G grade's SLVT cells
handoff_liberty_slow = $(call own_liberty,SS)
handoff_liberty_typ = $(call own_liberty,TT)
handoff_liberty_fast = $(call own_liberty,FF)

# configurations
handoff_level_mro_part := mro_part
handoff_level_mro_part_b0 := mro_part
handoff_level_kratie_mro := kratie_mro
handoff_level_kratie_mro_b0 := kratie_mro
handoff_level_kratie_mro_c0 := kratie_mro
handoff_results_mro_part := $(PART_RESULTS)
handoff_results_mro_part_b0 := $(ECO_PART_RESULTS)
handoff_results_kratie_mro := $(TOP_BASE)
handoff_results_kratie_mro_b0 := $(ECO_TOP_RESULTS)
handoff_results_kratie_mro_c0 := $(C0_BUILD)/kratie_mro/results/asap7/kratie_mro/base
handoff_level_mro_part_1g := mro_part
handoff_level_kratie_mro_1g := kratie_mro
handoff_results_mro_part_1g := $(GRADE_1G_BUILD)/mro_part/results/asap7/mro_part/base
handoff_results_kratie_mro_1g := $(GRADE_1G_BUILD)/kratie_mro/results/asap7/kratie_mro/base
# the partition configuration that each top was built on
handoff_block_kratie_mro := mro_part
handoff_block_kratie_mro_b0 := mro_part_b0
handoff_block_kratie_mro_c0 := mro_part_b0
handoff_block_kratie_mro_1g := mro_part_1g

# $(call handoff_sdc_sources,config,mode): the project's constraints, the A0 file first; the
# constraints of the 1G grade and of C0 stand alone
handoff_sdc_sources = $(if $(handoff_sdc_alone_$(1)_$(2)),constraints/$(1)_$(2).sdc,\
	constraints/$(handoff_level_$(1))_$(2).sdc $(if $(filter-out $(handoff_level_$(1)),$(1)),constraints/$(1)_$(2).sdc))
handoff_sdc_alone_mro_part_1g_func := yes
handoff_sdc_alone_kratie_mro_1g_func := yes
handoff_sdc_alone_mro_part_1g_shift := yes
handoff_sdc_alone_kratie_mro_1g_shift := yes
handoff_sdc_alone_kratie_mro_c0_func := yes
handoff_sdc_alone_kratie_mro_c0_shift := yes

# $(call handoff_common,config,level,results folder)
define handoff_common
$(HANDOFF)/$(1)/database.sum: FORCE
	$$(call content_sum,$(3)/6_final.odb $(3)/6_final.gds)

$(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/die.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).spef) &: \
		$(HANDOFF)/$(1)/database.sum scripts/handoff_layout.tcl
	HANDOFF_DB=$(3)/6_final.odb HANDOFF_VERILOG=$(HANDOFF)/$(1)/$(2).v HANDOFF_DIE=$(HANDOFF)/$(1)/die.txt \
	HANDOFF_SPEF='$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).spef)' \
	$$(HANDOFF_ROUTER_RUN) scripts/handoff_layout.tcl > $(HANDOFF)/$(1)/layout.log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/layout.log; exit 1; }

$(HANDOFF)/$(1)/$(2).gds: $(HANDOFF)/$(1)/database.sum
	cp $(3)/6_final.gds $$@
endef

# $(call handoff_part_views,config,views folder,prerequisites)
define handoff_part_views
$(HANDOFF)/$(1)/mro_part.lef: $(if $(3),$(2)/mro_part.lef,$(HANDOFF)/$(1)/views.sum)
	@mkdir -p $$(@D)
	cp $(2)/mro_part.lef $$@

$(HANDOFF)/$(1)/mro_part_%.lib: $(if $(3),$(2)/mro_part_%.lib,$(HANDOFF)/$(1)/views.sum)
	@mkdir -p $$(@D)
	cp $(2)/mro_part_$$*.lib $$@
endef

$(HANDOFF)/mro_part_b0/views.sum: FORCE
	$(call content_sum,$(addprefix $(ECO_PART_VIEWS)/,mro_part.lef $(foreach corner,$(HANDOFF_CORNERS),mro_part_$(corner).lib)))

$(HANDOFF)/mro_part_1g/views.sum: FORCE
	$(call content_sum,$(addprefix $(GRADE_1G_BUILD)/mro_part/views/,mro_part.lef $(foreach corner,$(HANDOFF_CORNERS),mro_part_$(corner).lib)))

# $(call handoff_top_views,config,block config)
# The timing views are written from the func constraints without driving cells, as the
# partition's are, one corner a session, into characterised/, with the timer's hold
# constraint at each input beside them; the delivered view raises each hold table to that
# constraint where it lies under it, and adds the hold margin. Each session starts from the
# router's settings in HANDOFF_VIEW_SESSION, which time the inputs of a gate one by one, as
# sign-off does.
HANDOFF_VIEW_SESSION := tools/view_session.tcl

define handoff_top_views
$(HANDOFF)/$(1)/view.sdc: $(call handoff_sdc_sources,$(1),func)
	@mkdir -p $$(@D)
	for file in $$^; do grep -v -e set_driving_cell -e '^source \[file' $$$$file; done > $$@

$(HANDOFF)/$(1)/characterised/kratie_mro_slow.lib $(HANDOFF)/$(1)/characterised/kratie_mro_slow.holds \
		$(HANDOFF)/$(1)/kratie_mro.lef &: $(HANDOFF)/$(1)/kratie_mro_slow.spef \
		$(HANDOFF)/$(1)/view.sdc flow/kratie_mro/views.tcl $(HANDOFF_VIEW_SESSION) $(HANDOFF)/$(2)/mro_part_slow.lib
	$$(call handoff_top_view,$(1),$(2),slow,VIEW_LEF=$(HANDOFF)/$(1)/kratie_mro.lef)

$(HANDOFF)/$(1)/characterised/kratie_mro_typ.lib $(HANDOFF)/$(1)/characterised/kratie_mro_typ.holds &: \
		$(HANDOFF)/$(1)/kratie_mro_typ.spef $(HANDOFF)/$(1)/view.sdc \
		flow/kratie_mro/views.tcl $(HANDOFF_VIEW_SESSION) $(HANDOFF)/$(2)/mro_part_typ.lib
	$$(call handoff_top_view,$(1),$(2),typ)

$(HANDOFF)/$(1)/characterised/kratie_mro_fast.lib $(HANDOFF)/$(1)/characterised/kratie_mro_fast.holds &: \
		$(HANDOFF)/$(1)/kratie_mro_fast.spef $(HANDOFF)/$(1)/view.sdc \
		flow/kratie_mro/views.tcl $(HANDOFF_VIEW_SESSION) $(HANDOFF)/$(2)/mro_part_fast.lib
	$$(call handoff_top_view,$(1),$(2),fast)

$(HANDOFF)/$(1)/kratie_mro_%.lib: $(HANDOFF)/$(1)/characterised/kratie_mro_%.lib $(HANDOFF)/$(1)/characterised/kratie_mro_%.holds \
		scripts/liberty_hold_margin.py
	python3 scripts/liberty_hold_margin.py --margin-ps $(HANDOFF_VIEW_HOLD_MARGIN) \
		--timer $(HANDOFF)/$(1)/characterised/kratie_mro_$$*.holds $$< $$@
endef

# $(call handoff_top_view,config,block config,corner,more settings)
define handoff_top_view
	@mkdir -p $(HANDOFF)/$(1)/characterised
	VIEW_DB=$(handoff_results_$(1))/6_final.odb VIEW_SPEF=$(HANDOFF)/$(1)/kratie_mro_$(3).spef \
	VIEW_SDC=$(HANDOFF)/$(1)/view.sdc VIEW_CORNER=$(3) \
	VIEW_LIBERTY='$(handoff_liberty_$(3)) $(HANDOFF)/$(2)/mro_part_$(3).lib' \
	VIEW_LIB=$(HANDOFF)/$(1)/characterised/kratie_mro_$(3).lib VIEW_HOLDS=$(HANDOFF)/$(1)/characterised/kratie_mro_$(3).holds $(4) \
	VIEW_SCRIPT=flow/kratie_mro/views.tcl $(HANDOFF_ROUTER_RUN) $(HANDOFF_VIEW_SESSION) > $(HANDOFF)/$(1)/view_$(3).log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/view_$(3).log; exit 1; }
endef

# hand-off constraints
# The project's constraints are read in openroad, as sign-off reads them. There the sign-off
# command's at_mean_arrival leaves the register files and partitions out of the mean clock
# arrival, where the timer alone would count their clock pins in.
# $(call handoff_constraints,config,level,mode,corner,block config)
define handoff_constraints
$(HANDOFF)/$(1)/$(2)_$(3)_$(4).sdc: $(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2)_$(4).spef \
		$(call handoff_sdc_sources,$(1),$(3)) scripts/handoff_sdc.tcl \
		$(if $(5),$(HANDOFF)/$(5)/mro_part.lef $(HANDOFF)/$(5)/mro_part_$(4).lib)
	HANDOFF_LEF='$(HANDOFF_LAYOUT_LEF) $(if $(5),$(HANDOFF)/$(5)/mro_part.lef)' \
	HANDOFF_LIBERTY='$(handoff_liberty_$(4)) $(if $(5),$(HANDOFF)/$(5)/mro_part_$(4).lib)' \
	HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(2).v HANDOFF_TOP=$(2) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(2)_$(4).spef \
	HANDOFF_PROJECT_SDC=constraints/$(1)_$(3).sdc HANDOFF_SDC=$$@ HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 \
		|| { tail -20 $$(@:.sdc=.log); exit 1; }
endef

# read-back sessions of the timer
# A session that stops leaves no report, which its check then fails.
# $(call handoff_session,report,settings)
define handoff_session
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	HANDOFF_REPORT=$(1) $(2) timeout $(HANDOFF_SESSION_TIMEOUT_S) $(STA) -no_init -no_splash -exit \
		scripts/handoff_timing.tcl > $(1:.txt=.log) 2>&1 || { tail -5 $(1:.txt=.log); echo "session $(1) stopped"; }
endef

# $(call handoff_checks,config,level,block config)
define handoff_checks
# pins by edge, supply pins, clock insertion, the clock arrivals of the budgets, scan chains
$(HANDOFF)/$(1)/interface.txt: $(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(1)/$(2).v scripts/handoff_interface.py \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)_$(mode)_$(corner).sdc)) $(if $(3),$(HANDOFF)/$(3)/mro_part.v)
	python3 scripts/handoff_interface.py --lef $(HANDOFF)/$(1)/$(2).lef --top $(2) \
		--liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(1)/$(2)_$(corner).lib) \
		--sdc $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)=$(HANDOFF)/$(1)/$(2)_$(mode)_$(corner).sdc)) \
		--netlist $(HANDOFF)/$(1)/$(2).v $(if $(3),$(HANDOFF)/$(3)/mro_part.v) > $$@.new
	mv $$@.new $$@

$(HANDOFF)/$(1)/checks/harness.v: $(HANDOFF)/$(1)/$(2).v scripts/handoff_harness.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_harness.py $$< $(2) $$@

# the netlist, Liberty, parasitics and hand-off constraints of each mode and corner
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/checks/$(mode)_$(corner).txt: $(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2)_$(corner).spef \
		$(HANDOFF)/$(1)/$(2)_$(mode)_$(corner).sdc scripts/handoff_timing.tcl $(if $(3),$(HANDOFF)/$(3)/mro_part_$(corner).lib)
	$$(call handoff_session,$$@,HANDOFF_TOP=$(2) HANDOFF_NETLISTS=$(HANDOFF)/$(1)/$(2).v \
		HANDOFF_LIBERTY='$(handoff_liberty_$(corner)) $(if $(3),$(HANDOFF)/$(3)/mro_part_$(corner).lib)' \
		HANDOFF_SPEF=$(HANDOFF)/$(1)/$(2)_$(corner).spef HANDOFF_SDC=$(HANDOFF)/$(1)/$(2)_$(mode)_$(corner).sdc)
))

# the level's own timing view in a harness, and the flat layout, in mode func
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/checks/view_$(corner).txt: $(HANDOFF)/$(1)/checks/harness.v $(HANDOFF)/$(1)/$(2)_$(corner).lib \
		$(HANDOFF)/$(1)/$(2)_func_$(corner).sdc scripts/handoff_timing.tcl
	$$(call handoff_session,$$@,HANDOFF_TOP=harness HANDOFF_NETLISTS=$(HANDOFF)/$(1)/checks/harness.v HANDOFF_HARNESS=1 \
		HANDOFF_LIBERTY='$(handoff_liberty_$(corner)) $(HANDOFF)/$(1)/$(2)_$(corner).lib' \
		HANDOFF_SDC=$(HANDOFF)/$(1)/$(2)_func_$(corner).sdc)
$(if $(3),
$(HANDOFF)/$(1)/checks/flat_$(corner).txt: $(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(3)/mro_part.v \
		$(HANDOFF)/$(1)/$(2)_$(corner).spef $(HANDOFF)/$(3)/mro_part_$(corner).spef \
		$(HANDOFF)/$(1)/$(2)_func_$(corner).sdc scripts/handoff_timing.tcl
	$$(call handoff_session,$$@,HANDOFF_TOP=$(2) HANDOFF_NETLISTS='$(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(3)/mro_part.v' \
		HANDOFF_LIBERTY='$(handoff_liberty_$(corner))' HANDOFF_SPEF=$(HANDOFF)/$(1)/$(2)_$(corner).spef \
		HANDOFF_BLOCK_SPEF='mro_part $(HANDOFF)/$(3)/mro_part_$(corner).spef' \
		HANDOFF_SDC=$(HANDOFF)/$(1)/$(2)_func_$(corner).sdc)
))

handoff-timing-$(1): $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/checks/$(mode)_$(corner).txt))
	@mkdir -p $(HANDOFF)/$(1)/checks
	python3 scripts/check_handoff_timing.py --name "handoff timing $(1)" reports $$^ \
		> $(HANDOFF)/$(1)/checks/timing.txt; status=$$$$?; cat $(HANDOFF)/$(1)/checks/timing.txt; exit $$$$status

handoff-views-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/checks/$(if $(3),flat,func)_$(corner).txt \
		$(HANDOFF)/$(1)/checks/view_$(corner).txt)
	@mkdir -p $(HANDOFF)/$(1)/checks
	python3 scripts/check_handoff_timing.py --name "handoff views $(1)" views \
		--optimism $(HANDOFF_VIEW_OPTIMISM) --pessimism $(HANDOFF_VIEW_PESSIMISM) $$^ \
		> $(HANDOFF)/$(1)/checks/views.txt; status=$$$$?; cat $(HANDOFF)/$(1)/checks/views.txt; exit $$$$status

# the abstract in the router's floorplan, and the GDS against the abstract
handoff-lef-$(1): $(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(1)/die.txt $(HANDOFF)/$(1)/checks/harness.v \
		scripts/check_handoff_lef.tcl
	@mkdir -p $(HANDOFF)/$(1)/checks
	HANDOFF_LEF='$(HANDOFF_LAYOUT_LEF)' HANDOFF_BLOCK_LEF=$(HANDOFF)/$(1)/$(2).lef HANDOFF_HARNESS=$(HANDOFF)/$(1)/checks/harness.v \
	HANDOFF_SIZE="$$$$(cat $(HANDOFF)/$(1)/die.txt)" HANDOFF_SITE=$(HANDOFF_SITE) HANDOFF_CONFIG=$(1) \
	HANDOFF_REPORT=$(HANDOFF)/$(1)/checks/lef.txt $$(HANDOFF_CHECK_ROUTER_RUN) scripts/check_handoff_lef.tcl \
		> $(HANDOFF)/$(1)/checks/lef.log 2>&1; status=$$$$?; \
	[ -s $(HANDOFF)/$(1)/checks/lef.txt ] || { tail -5 $(HANDOFF)/$(1)/checks/lef.log; \
		printf 'FAIL  the session stopped\nhandoff lef $(1): FAIL\n' > $(HANDOFF)/$(1)/checks/lef.txt; status=1; }; \
	cat $(HANDOFF)/$(1)/checks/lef.txt; exit $$$$status

handoff-gds-$(1): $(HANDOFF)/$(1)/$(2).gds $(HANDOFF)/$(1)/$(2).lef scripts/check_handoff_gds.py \
		$(if $(3),$(HANDOFF)/$(3)/mro_part.gds)
	@mkdir -p $(HANDOFF)/$(1)/checks
	python3 scripts/check_handoff_gds.py --gds $(HANDOFF)/$(1)/$(2).gds --lef $(HANDOFF)/$(1)/$(2).lef --top $(2) \
		--allow-empty '$(HANDOFF_EMPTY_CELLS)' $(if $(3),--block mro_part=$(HANDOFF)/$(3)/mro_part.gds) --config $(1) \
		> $(HANDOFF)/$(1)/checks/gds.txt; status=$$$$?; cat $(HANDOFF)/$(1)/checks/gds.txt; exit $$$$status

.PHONY: handoff-timing-$(1) handoff-views-$(1) handoff-lef-$(1) handoff-gds-$(1)
endef

# tolerance of the timing views against the flat layout, per port, in ps
# A view above the layout lets the chip pass what the layout fails. Its tables are read
# between their points and give each pin one capacitance, which came to under 1 ps on
# every port, so 2 ps keeps any such error well inside the 5 ps hold uncertainty. A view
# below the layout costs the chip margin only. On the release 1.2 layouts every port came
# within 5.3 ps under the layout (rst_n setup at the partition), so 30 ps leaves room for
# another layout and still catches a view that lost a stage of its path. The reset pins
# have a bound that ignores clock latency, which a view cannot carry, so they are listed
# and not held to either.
HANDOFF_VIEW_OPTIMISM := 2
HANDOFF_VIEW_PESSIMISM := 30

# hold margin of the top's delivered timing views, in ps
# The top's inputs that enter a partition are timed through the partition's view, whose
# pin is one capacitance and whose tables were characterised from an ideal ramp at the
# port. On a long port net that view lies up to 1.9 ps above the partition's layout, and
# the top's view carries it on (2.1 ps at scan_in[3] at the typical corner), over the 2 ps
# bound above. The delivered top views therefore ask for 1 ps more hold time at every
# input. Setup arcs and the partition's views, which the top is built and read with, stay
# as characterised.
HANDOFF_VIEW_HOLD_MARGIN := 1

$(eval $(call handoff_common,mro_part,mro_part,$(PART_RESULTS)))
$(eval $(call handoff_common,mro_part_b0,mro_part,$(ECO_PART_RESULTS)))
$(eval $(call handoff_common,kratie_mro,kratie_mro,$(TOP_BASE)))
$(eval $(call handoff_common,kratie_mro_b0,kratie_mro,$(ECO_TOP_RESULTS)))
$(eval $(call handoff_common,kratie_mro_c0,kratie_mro,$(handoff_results_kratie_mro_c0)))
$(eval $(call handoff_common,mro_part_1g,mro_part,$(handoff_results_mro_part_1g)))
$(eval $(call handoff_common,kratie_mro_1g,kratie_mro,$(handoff_results_kratie_mro_1g)))
$(eval $(call handoff_part_views,mro_part,$(PART_VIEWS),rules))
$(eval $(call handoff_part_views,mro_part_b0,$(ECO_PART_VIEWS),))
$(eval $(call handoff_part_views,mro_part_1g,$(GRADE_1G_BUILD)/mro_part/views,))
$(eval $(call handoff_top_views,kratie_mro,mro_part))
$(eval $(call handoff_top_views,kratie_mro_b0,mro_part_b0))
$(eval $(call handoff_top_views,kratie_mro_c0,mro_part_b0))
$(eval $(call handoff_top_views,kratie_mro_1g,mro_part_1g))
$(foreach config,$(HANDOFF_CONFIGS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_constraints,$(config),$(handoff_level_$(config)),$(mode),$(corner),$(handoff_block_$(config)))))))
$(foreach config,$(HANDOFF_CONFIGS),$(eval $(call handoff_checks,$(config),$(handoff_level_$(config)),$(handoff_block_$(config)))))

# views of one configuration
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc))) $(HANDOFF)/$(1)/interface.txt
HANDOFF_FILES := $(foreach config,$(HANDOFF_CONFIGS),$(call handoff_files,$(config),$(handoff_level_$(config))))
HANDOFF_CHECKS := $(foreach config,$(HANDOFF_CONFIGS),$(foreach check,timing views lef gds,handoff-$(check)-$(config)))

# The router's sessions run one at a time with their threads, then the constraints and the
# checks, which take one thread each, side by side. The summary keeps every check's
# verdict, and a check that stopped without one is listed as failed.
HANDOFF_ROUTER_FILES := $(foreach config,$(HANDOFF_CONFIGS),$(addprefix $(HANDOFF)/$(config)/,\
	$(handoff_level_$(config)).v $(foreach corner,$(HANDOFF_CORNERS),\
	$(if $(handoff_block_$(config)),characterised/)$(handoff_level_$(config))_$(corner).lib)))

handoff:
	@mkdir -p $(HANDOFF)
	@rm -f $(foreach config,$(HANDOFF_CONFIGS),$(addprefix $(HANDOFF)/$(config)/checks/,timing.txt views.txt lef.txt gds.txt))
	+@status=0; $(MAKE) --no-print-directory -k $(HANDOFF_ROUTER_FILES) || status=1; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -k $(HANDOFF_FILES) || status=1; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -k $(HANDOFF_CHECKS) || status=1; \
	for config in $(HANDOFF_CONFIGS); do \
		for check in timing views lef gds; do \
			line=$$(tail -1 $(HANDOFF)/$$config/checks/$$check.txt 2>/dev/null); \
			case "$$line" in \
				*": PASS") echo "PASS  $$check $$config" ;; \
				*) echo "FAIL  $$check $$config"; status=1 ;; \
			esac; \
		done; \
	done > $(HANDOFF)/summary.txt; \
	cat $(HANDOFF)/summary.txt; \
	if [ $$status -eq 0 ]; then echo "handoff: PASS"; else echo "handoff: FAIL"; fi; \
	exit $$status

.PHONY: handoff

# bad inputs
# Each case is one small design that fails one check, with the line that its expect file
# names. The good design stands in tests/cases/handoff_tiny, and each case replaces one of
# its files.
HANDOFF_TINY := tests/cases/handoff_tiny
HANDOFF_CASE_OUT = $(CASE_OUT)/handoff

# $(call handoff_tiny_session,report,parasitics,constraints)
handoff_tiny_session = $(call handoff_session,$(1),HANDOFF_TOP=tiny HANDOFF_NETLISTS=$(HANDOFF_TINY)/tiny.v \
	HANDOFF_LIBERTY='$(SLOW_LIBERTY)' HANDOFF_SPEF=$(2) HANDOFF_SDC=$(3))

handoff-check-cases:
	$(call handoff_tiny_session,$(HANDOFF_CASE_OUT)/unannotated.txt,tests/cases/handoff_timing_unannotated/tiny.spef,$(HANDOFF_TINY)/tiny.sdc)
	$(call expect_failure,handoff_timing_unannotated,python3 scripts/check_handoff_timing.py --name "handoff timing tiny" \
		reports $(HANDOFF_CASE_OUT)/unannotated.txt)
	$(call handoff_tiny_session,$(HANDOFF_CASE_OUT)/unmatched.txt,$(HANDOFF_TINY)/tiny.spef,tests/cases/handoff_timing_unmatched/tiny.sdc)
	$(call expect_failure,handoff_timing_unmatched,python3 scripts/check_handoff_timing.py --name "handoff timing tiny" \
		reports $(HANDOFF_CASE_OUT)/unmatched.txt)
	$(call handoff_tiny_session,$(HANDOFF_CASE_OUT)/unconstrained.txt,$(HANDOFF_TINY)/tiny.spef,tests/cases/handoff_timing_unconstrained/tiny.sdc)
	$(call expect_failure,handoff_timing_unconstrained,python3 scripts/check_handoff_timing.py --name "handoff timing tiny" \
		reports $(HANDOFF_CASE_OUT)/unconstrained.txt)
	$(call handoff_tiny_session,$(HANDOFF_CASE_OUT)/input_unconstrained.txt,$(HANDOFF_TINY)/tiny.spef,tests/cases/handoff_timing_input_unconstrained/tiny.sdc)
	$(call expect_failure,handoff_timing_input_unconstrained,python3 scripts/check_handoff_timing.py --name "handoff timing tiny" \
		reports $(HANDOFF_CASE_OUT)/input_unconstrained.txt)
	$(call handoff_tiny_session,$(HANDOFF_CASE_OUT)/flat.txt,$(HANDOFF_TINY)/tiny.spef,$(HANDOFF_TINY)/tiny.sdc)
	python3 scripts/handoff_harness.py $(HANDOFF_TINY)/tiny.v tiny $(HANDOFF_CASE_OUT)/harness.v
	$(call handoff_session,$(HANDOFF_CASE_OUT)/view.txt,HANDOFF_TOP=harness HANDOFF_NETLISTS=$(HANDOFF_CASE_OUT)/harness.v \
		HANDOFF_HARNESS=1 HANDOFF_LIBERTY='$(SLOW_LIBERTY) tests/cases/handoff_views_optimistic/tiny_slow.lib' \
		HANDOFF_SDC=$(HANDOFF_TINY)/tiny.sdc)
	$(call expect_failure,handoff_views_optimistic,python3 scripts/check_handoff_timing.py --name "handoff views tiny" \
		views --optimism $(HANDOFF_VIEW_OPTIMISM) --pessimism $(HANDOFF_VIEW_PESSIMISM) \
		$(HANDOFF_CASE_OUT)/flat.txt $(HANDOFF_CASE_OUT)/view.txt)
	$(call expect_failure,handoff_margin_no_hold,python3 scripts/liberty_hold_margin.py --margin-ps $(HANDOFF_VIEW_HOLD_MARGIN) \
		tests/cases/handoff_margin_no_hold/view.lib $(HANDOFF_CASE_OUT)/margin.lib)
	$(call expect_failure,handoff_margin_no_timer,python3 scripts/liberty_hold_margin.py --margin-ps $(HANDOFF_VIEW_HOLD_MARGIN) \
		--timer tests/cases/handoff_margin_no_timer/holds.txt tests/cases/handoff_views_optimistic/tiny_slow.lib \
		$(HANDOFF_CASE_OUT)/margin.lib)
	$(call expect_failure,handoff_lef_pins,( HANDOFF_LEF='$(HANDOFF_LAYOUT_LEF)' HANDOFF_BLOCK_LEF=tests/cases/handoff_lef_pins/tiny.lef \
		HANDOFF_HARNESS=$(HANDOFF_CASE_OUT)/harness.v HANDOFF_SIZE="$$(cat $(HANDOFF_TINY)/die.txt)" \
		HANDOFF_SITE=$(HANDOFF_SITE) HANDOFF_CONFIG=tiny HANDOFF_REPORT=$(HANDOFF_CASE_OUT)/lef.txt \
		$(HANDOFF_CHECK_ROUTER_RUN) scripts/check_handoff_lef.tcl > $(HANDOFF_CASE_OUT)/lef.log 2>&1; \
		status=$$?; cat $(HANDOFF_CASE_OUT)/lef.txt; exit $$status ))
	$(call expect_failure,handoff_gds_labels,python3 scripts/check_handoff_gds.py --gds tests/cases/handoff_gds_labels/tiny.gds \
		--lef $(HANDOFF_TINY)/tiny.lef --top tiny --config tiny)
	$(call expect_failure,handoff_gds_block,python3 scripts/check_handoff_gds.py --gds tests/cases/handoff_gds_block/tiny.gds \
		--lef $(HANDOFF_TINY)/tiny.lef --top tiny --block blk=tests/cases/handoff_gds_block/blk.gds --config tiny)
	@echo "handoff check cases: PASS"

.PHONY: handoff-check-cases

# own check same-slot: the 1G grade and the C0 top in the slot of the 900 MHz A0 layouts,
# the abstract's pins and the layout's die, pins and macro places of each level. It stands
# here because it reads the tops' hand-off abstracts.
SLOT_A0 := $(BUILD)
SLOT_1G := $(GRADE_1G_BUILD)
SLOT_C0 := $(C0_BUILD)

same-slot: $(HANDOFF)/kratie_mro/kratie_mro.lef $(HANDOFF)/kratie_mro_1g/kratie_mro.lef $(HANDOFF)/kratie_mro_c0/kratie_mro.lef
	@mkdir -p $(OWN)
	@{ status=0; \
	echo "INFO  level mro_part"; \
	python3 scripts/check_same_slot.py --lef $(ECO_LEF) \
		--lef-reference $(SLOT_A0)/mro_part/views/mro_part.lef --lef-candidate $(SLOT_1G)/mro_part/views/mro_part.lef \
		--def-reference $(SLOT_A0)/mro_part/final.def --def-candidate $(SLOT_1G)/mro_part/final.def || status=1; \
	echo "INFO  level kratie_mro"; \
	python3 scripts/check_same_slot.py --lef $(ECO_LEF) $(SLOT_A0)/mro_part/views/mro_part.lef \
		--lef-reference $(HANDOFF)/kratie_mro/kratie_mro.lef --lef-candidate $(HANDOFF)/kratie_mro_1g/kratie_mro.lef \
		--def-reference $(SLOT_A0)/kratie_mro/final.def --def-candidate $(SLOT_1G)/kratie_mro/final.def || status=1; \
	echo "INFO  level kratie_mro, stepping C0"; \
	python3 scripts/check_same_slot.py --lef $(ECO_LEF) $(SLOT_A0)/mro_part/views/mro_part.lef \
		--lef-reference $(HANDOFF)/kratie_mro/kratie_mro.lef --lef-candidate $(HANDOFF)/kratie_mro_c0/kratie_mro.lef \
		--def-reference $(SLOT_A0)/kratie_mro/final.def --def-candidate $(SLOT_C0)/kratie_mro/final.def || status=1; \
	if [ $$status -eq 0 ]; then echo "same slot: PASS"; else echo "same slot: FAIL"; fi; \
	exit $$status; } > $(OWN)/$@.txt 2>&1; status=$$?; cat $(OWN)/$@.txt; exit $$status
