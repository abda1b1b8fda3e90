# B0 stepping: an ECO on each routed A0 database
# The A0 databases are rebuilt by their own stages and read as they stand. Each level's ECO
# writes its database into a flow folder of its own, where the stock flow's last steps
# write the report, the netlist, the DEF and the merged GDS.
ECO := $(BUILD)/eco
ECO_THREADS := 4
ECO_ROUTER_RUN = $(ROUTER_EXE) -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_SCRIPT := eco/b0.tcl
include tools/eco.mk

ECO_FILL_CELLS := $(foreach vt,R L,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

ECO_PART := $(ECO)/mro_part
ECO_PART_RESULTS := $(ECO_PART)/results/asap7/mro_part/base
ECO_PART_START := $(BUILD)/mro_part/results/asap7/mro_part/base
ECO_TOP := $(ECO)/kratie_mro
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/kratie_mro/base
ECO_TOP_START := $(BUILD)/kratie_mro/results/asap7/kratie_mro/base
ECO_PART_VIEWS := $(ECO_PART)/views

# The project's own check of the ECO limits reads these DEFs.
ECO_PART_DEF := $(ECO_PART)/final.def
ECO_TOP_DEF := $(ECO_TOP)/final.def
ECO_TARGETS := eco-part eco-top equiv-eco-part equiv-eco-top

# The ECO extracts the A0 wires itself, so that its input is the routed database alone,
# whatever sign-off runs the build folder holds.
# $(call eco_run,level folder,start database,sdc,liberty slow,liberty fast,routing layers)
define eco_run
	@mkdir -p $(1)/results/asap7/$(notdir $(1))/base
	ECO_START_DB=$(strip $(2)) ECO_SDC=$(strip $(3)) ECO_LIBERTY_SLOW='$(4)' ECO_LIBERTY_FAST='$(5)' \
	ECO_ROUTING_LAYERS=$(strip $(6)) ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_ROUTED_REPAIR=$(ECO_ROUTED_REPAIR) ECO_HOLD_REPAIR=$(ECO_HOLD_REPAIR) \
	ECO_OUT_DIR=$(1)/results/asap7/$(notdir $(1))/base \
	$(ECO_ROUTER_RUN) $(ECO_SCRIPT) > $(1)/eco.log 2>&1 || { tail -30 $(1)/eco.log; exit 1; }
	@cp $(1)/results/asap7/$(notdir $(1))/base/eco.txt $(1)/eco.txt
	@cat $(1)/eco.txt
endef

# $(call eco_finish,level folder,level,flow config,more settings)
define eco_finish
	rm -f $(1)/results/asap7/$(2)/base/6_final.* $(1)/results/asap7/$(2)/base/6_1_merged.gds
	$(call FLOW_MAKE,$(2),$(ECO_THREADS)) DESIGN_CONFIG=$(CURDIR)/$(3) WORK_HOME=$(CURDIR)/$(1) $(4) \
		do-6_report do-gds > $(1)/finish.log 2>&1 || { tail -30 $(1)/finish.log; exit 1; }
endef

# partition
$(ECO_PART)/eco.sum: FORCE | $(BUILD)/mro_part/final.def
	$(call content_sum,$(ECO_PART_START)/6_final.odb $(ECO_SCRIPT) $(ECO_ROUTED_REPAIR) $(ECO_HOLD_REPAIR) \
		constraints/mro_part_b0_func.sdc constraints/mro_part_func.sdc,$(ECO_THREADS) $(ECO_FILL_CELLS))

$(ECO_PART_RESULTS)/6_1_fill.odb: $(ECO_PART)/eco.sum
	$(call eco_run,$(ECO_PART),$(ECO_PART_START)/6_final.odb,constraints/mro_part_b0_func.sdc,\
		$(SLOW_LIBERTY),$(FAST_LIBERTY),M2-M6)

$(ECO_PART_RESULTS)/6_final.gds: $(ECO_PART_RESULTS)/6_1_fill.odb
	$(call eco_finish,$(ECO_PART),mro_part,flow/mro_part/backend.mk)

$(ECO_PART_DEF): $(ECO_PART_RESULTS)/6_final.gds flow/mro_part/final_def.tcl
	DEF_DB=$(ECO_PART_RESULTS)/6_final.odb DEF_OUT=$@ $(ECO_ROUTER_RUN) flow/mro_part/final_def.tcl \
		> $(ECO_PART)/final_def.log 2>&1 || { tail -20 $(ECO_PART)/final_def.log; exit 1; }

# B0 views of the partition for the top, written as the A0 views are, one corner a session
$(ECO_PART_VIEWS)/view.sdc: constraints/mro_part_func.sdc constraints/mro_part_b0_func.sdc
	@mkdir -p $(@D)
	{ grep -v set_driving_cell constraints/mro_part_func.sdc; grep -v '^source' constraints/mro_part_b0_func.sdc; } > $@

# $(call eco_part_view,corner,liberty,more settings)
define eco_part_view
	VIEW_DB=$(ECO_PART_RESULTS)/6_final.odb VIEW_SDC=$(ECO_PART_VIEWS)/view.sdc VIEW_CORNER=$(1) \
	VIEW_PARASITICS=extraction VIEW_LIBERTY='$(2)' VIEW_LIB=$(ECO_PART_VIEWS)/mro_part_$(1).lib $(3) \
	$(ECO_ROUTER_RUN) flow/mro_part/views.tcl > $(ECO_PART_VIEWS)/$(1).log 2>&1 \
	|| { tail -20 $(ECO_PART_VIEWS)/$(1).log; exit 1; }
endef

ECO_PART_VIEW_INPUTS := $(ECO_PART_RESULTS)/6_final.gds $(ECO_PART_VIEWS)/view.sdc flow/mro_part/views.tcl

$(ECO_PART_VIEWS)/mro_part_slow.lib $(ECO_PART_VIEWS)/mro_part.lef &: $(ECO_PART_VIEW_INPUTS)
	$(call eco_part_view,slow,$(SLOW_LIBERTY),VIEW_LEF=$(ECO_PART_VIEWS)/mro_part.lef)

$(ECO_PART_VIEWS)/mro_part_typ.lib: $(ECO_PART_VIEW_INPUTS)
	$(call eco_part_view,typ,$(TYPICAL_LIBERTY))

$(ECO_PART_VIEWS)/mro_part_fast.lib: $(ECO_PART_VIEW_INPUTS)
	$(call eco_part_view,fast,$(FAST_LIBERTY))

ECO_PART_VIEW_FILES := $(addprefix $(ECO_PART_VIEWS)/,mro_part.lef mro_part_slow.lib mro_part_typ.lib mro_part_fast.lib)

eco-part: $(ECO_PART_DEF) $(ECO_PART_VIEW_FILES)

# top
# The top's ECO times the partitions by their B0 views, and its GDS takes the B0 partition.
$(ECO_TOP)/eco.sum: FORCE | $(BUILD)/kratie_mro/final.def $(ECO_PART_VIEW_FILES)
	$(call content_sum,$(ECO_TOP_START)/6_final.odb $(ECO_SCRIPT) $(ECO_ROUTED_REPAIR) $(ECO_HOLD_REPAIR) \
		constraints/kratie_mro_b0_func.sdc constraints/kratie_mro_func.sdc \
		$(ECO_PART_VIEWS)/mro_part_slow.lib $(ECO_PART_VIEWS)/mro_part_fast.lib,\
		$(ECO_THREADS) $(ECO_FILL_CELLS))

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(ECO_TOP)/eco.sum
	$(call eco_run,$(ECO_TOP),$(ECO_TOP_START)/6_final.odb,constraints/kratie_mro_b0_func.sdc,\
		$(SLOW_LIBERTY) $(ECO_PART_VIEWS)/mro_part_slow.lib,$(FAST_LIBERTY) $(ECO_PART_VIEWS)/mro_part_fast.lib,\
		M2-M7)

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_1_fill.odb $(ECO_PART_RESULTS)/6_final.gds
	$(call eco_finish,$(ECO_TOP),kratie_mro,flow/kratie_mro/config.mk,\
		PART_VIEWS=$(CURDIR)/$(ECO_PART_VIEWS) PART_GDS=$(CURDIR)/$(ECO_PART_RESULTS)/6_final.gds)

$(ECO_TOP_DEF): $(ECO_TOP_RESULTS)/6_final.gds flow/kratie_mro/write_final.tcl
	FINAL_DB=$(ECO_TOP_RESULTS)/6_final.odb FINAL_DEF=$@ $(ECO_ROUTER_RUN) flow/kratie_mro/write_final.tcl \
		> $(ECO_TOP)/final_def.log 2>&1 || { tail -20 $(ECO_TOP)/final_def.log; exit 1; }

eco-top: $(ECO_TOP_DEF)

# equivalence of each B0 netlist with its A0 netlist
$(ECO_PART)/equivalence/pass: $(ECO_PART_RESULTS)/6_final.gds
	$(call prove_eco_equal,$(ECO_PART)/equivalence,mro_part,$(ECO_PART_START)/6_final.v,\
		$(ECO_PART_RESULTS)/6_final.v,clk_core,$(SLOW_LIBERTY))

$(ECO_TOP)/equivalence/pass: $(ECO_TOP_RESULTS)/6_final.gds
	$(call prove_eco_equal,$(ECO_TOP)/equivalence,kratie_mro,$(ECO_TOP_START)/6_final.v,\
		$(ECO_TOP_RESULTS)/6_final.v,clk_core clk_bm,$(SLOW_LIBERTY) $(ECO_PART_VIEWS)/mro_part_slow.lib)

equiv-eco-part: $(ECO_PART)/equivalence/pass
equiv-eco-top: $(ECO_TOP)/equivalence/pass

# sign-off of B0
# A whole run takes up to 36 GB, so it never starts beside another one.
signoff-b0-part: eco-part equiv-eco-part
	@if pgrep -f "signoff run" > /dev/null; then echo "another sign-off run is going; start this one after it"; exit 1; fi
	signoff run signoff/mro_part_b0.toml --out $(BUILD)/signoff_b0_part -j $(ECO_THREADS)

signoff-b0-top: eco-top equiv-eco-top
	@if pgrep -f "signoff run" > /dev/null; then echo "another sign-off run is going; start this one after it"; exit 1; fi
	signoff run signoff/kratie_mro_b0.toml --out $(BUILD)/signoff_b0_top -j $(ECO_THREADS)

.PHONY: eco-part eco-top equiv-eco-part equiv-eco-top signoff-b0-part signoff-b0-top
