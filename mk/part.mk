# partition after placement
# Each stage starts from the saved database of the stage before, in the flow's own
# results folder, and runs again only when that database or its own stamp changes. The
# stages read flow/mro_part/backend.mk, which includes config.mk, so that their settings
# leave the floorplan and placement stamps alone.
PART := $(BUILD)/mro_part
PART_RESULTS := $(PART)/results/asap7/mro_part/base
PART_THREADS := 5
PART_ROUTER_RUN = $(patsubst $(THREADS),$(PART_THREADS),$(ROUTER_RUN))
PART_FLOW_MAKE = $(call FLOW_MAKE,mro_part,$(PART_THREADS)) DESIGN_CONFIG=$(CURDIR)/flow/$(PART_CFG)/backend.mk \
	ROUTER_CTS_OPTIONS='$(ROUTER_CTS_OPTIONS)' \
	ROUTER_ROUTE_HOOK=$(ROUTER_ROUTE_HOOK)

# $(call part_stage,log name,flow targets)
define part_stage
	$(PART_FLOW_MAKE) $(2) > $(PART)/$(1).log 2>&1 || { tail -30 $(PART)/$(1).log; exit 1; }
endef

# $(call part_report,stage,database,parasitics)
define part_report
	REPORT_DB=$(2) REPORT_SDC=constraints/$(PART_CFG)_func.sdc REPORT_PARASITICS=$(3) \
	REPORT_LIBERTY_SLOW='$(SLOW_LIBERTY)' REPORT_LIBERTY_FAST='$(FAST_LIBERTY)' \
	REPORT_OUT=$(PART)/$(1)_timing.txt \
	$(PART_ROUTER_RUN) flow/mro_part/report_timing.tcl > $(PART)/$(1)_report.log 2>&1 \
	|| { tail -20 $(PART)/$(1)_report.log; exit 1; }
	@head -3 $(PART)/$(1)_timing.txt
endef

# clock tree
$(PART)/cts.sum: FORCE
	$(call content_sum,flow/mro_part/backend.mk flow/mro_part/cts.tcl flow/mro_part/post_cts.tcl \
		constraints/$(PART_CFG)_func.sdc $(GRADE_PART_BACKEND),$(PART_THREADS) $(ROUTER_CTS_OPTIONS))

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PART)/cts.sum
	rm -f $(PART_RESULTS)/4_* $(PART_RESULTS)/5_* $(PART_RESULTS)/6_*
	$(call part_stage,cts,do-cts)

$(PART)/cts_timing.txt: $(PART_RESULTS)/4_cts.odb flow/mro_part/report_timing.tcl
	$(call part_report,cts,$<,placement)

cts-part: $(PART)/cts_timing.txt

# global route
$(PART)/grt.sum: FORCE
	$(call content_sum,flow/mro_part/backend.mk $(GRADE_PART_BACKEND),$(PART_THREADS))

$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb $(PART)/grt.sum
	rm -f $(PART_RESULTS)/5_* $(PART_RESULTS)/6_*
	$(call part_stage,grt,do-grt)
	@grep -A10 'Final congestion report' $(PART)/grt.log | tail -1
	@grep 'GRT-9010' $(PART)/grt.log | tail -1

$(PART)/grt_timing.txt: $(PART_RESULTS)/5_1_grt.odb flow/mro_part/report_timing.tcl
	$(call part_report,grt,$<,global_route)

grt-part: $(PART)/grt_timing.txt

# detailed route, repair on extracted wires, markers routed again, fill cells
$(PART)/route.sum: FORCE
	$(call content_sum,flow/mro_part/backend.mk flow/mro_part/route_check.tcl $(ROUTER_ROUTE_HOOK) $(GRADE_PART_BACKEND),$(PART_THREADS))

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_1_grt.odb $(PART)/route.sum
	rm -f $(PART_RESULTS)/5_2_* $(PART_RESULTS)/5_3_* $(PART_RESULTS)/5_route.* $(PART_RESULTS)/6_*
	$(call part_stage,route,do-5_2_route)
	ROUTE_DB=$(PART_RESULTS)/5_2_route.odb ROUTE_CHECK=$(PART)/route_check.rpt \
	$(PART_ROUTER_RUN) flow/mro_part/route_check.tcl > $(PART)/route_check.log 2>&1 \
		|| { tail -20 $(PART)/route_check.log; exit 1; }
	@grep -E 'route check|DRT-0199' $(PART)/route_check.log | tail -2
	$(call part_stage,fill,do-5_3_fillcell do-5_route do-5_route.sdc)

$(PART)/route_timing.txt: $(PART_RESULTS)/5_route.odb flow/mro_part/report_timing.tcl
	$(call part_report,route,$<,extraction)

route-part: $(PART)/route_timing.txt

# final layout: report, GDS, DEF for sign-off and a picture
$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/5_route.odb
	rm -f $(PART_RESULTS)/6_*
	$(call part_stage,final,do-finish do-gds)

$(PART)/final.def: $(PART_RESULTS)/6_final.gds flow/mro_part/final_def.tcl
	DEF_DB=$(PART_RESULTS)/6_final.odb DEF_OUT=$@ $(PART_ROUTER_RUN) flow/mro_part/final_def.tcl \
		> $(PART)/final_def.log 2>&1 || { tail -20 $(PART)/final_def.log; exit 1; }

$(PART)/final_timing.txt: $(PART_RESULTS)/6_final.gds flow/mro_part/report_timing.tcl
	$(call part_report,final,$(PART_RESULTS)/6_final.odb,extraction)

$(PART)/mro_part.png: $(PART)/final.def flow/mro_part/picture.tcl
	PICTURE_LEF='$(LAYOUT_LEF)' PICTURE_DEF=$< PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(PART_THREADS) -exit flow/mro_part/picture.tcl \
		> $(PART)/picture.log 2>&1 || { tail -20 $(PART)/picture.log; exit 1; }

final-part: $(PART)/final.def $(PART)/final_timing.txt $(PART)/mro_part.png

# hand-off views
# The views come from the final database, extracted and with the tree, so the top is
# always built on the routed partition. Each corner is written in a session of its own,
# from an SDC without driving cells, because a timing model counts the clock port's
# driver into every arc.
# A stepping built on another folder's partitions reads their views as they stand.
ifeq ($(GRADE_PART_VIEWS),)
PART_VIEW_DB := $(PART_RESULTS)/6_final.odb

$(PART_VIEWS)/view.sdc: constraints/$(PART_CFG)_func.sdc
	@mkdir -p $(PART_VIEWS)
	grep -v set_driving_cell $< > $@

# $(call part_routed_view,corner,liberty,more settings)
define part_routed_view
	VIEW_DB=$(PART_VIEW_DB) VIEW_SDC=$(PART_VIEWS)/view.sdc VIEW_CORNER=$(1) \
	VIEW_PARASITICS=extraction VIEW_LIBERTY='$(2)' VIEW_LIB=$(PART_VIEWS)/mro_part_$(1).lib $(3) \
	$(PART_ROUTER_RUN) flow/mro_part/views.tcl > $(PART_VIEWS)/$(1).log 2>&1 \
	|| { tail -20 $(PART_VIEWS)/$(1).log; exit 1; }
endef

PART_VIEW_INPUTS := $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/view.sdc flow/mro_part/views.tcl

$(PART_VIEWS)/mro_part_slow.lib $(PART_VIEWS)/mro_part.lef &: $(PART_VIEW_INPUTS)
	$(call part_routed_view,slow,$(SLOW_LIBERTY),VIEW_LEF=$(PART_VIEWS)/mro_part.lef)

$(PART_VIEWS)/mro_part_typ.lib: $(PART_VIEW_INPUTS)
	$(call part_routed_view,typ,$(TYPICAL_LIBERTY))

$(PART_VIEWS)/mro_part_fast.lib: $(PART_VIEW_INPUTS)
	$(call part_routed_view,fast,$(FAST_LIBERTY))
endif

# equivalence of the placed netlist
# The netlist after the scan swap and stitch is proved against the RTL with scan_en low.
$(PART)/placed.v: $(PART_PLACED_DB) flow/mro_part/placed_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(PART_ROUTER_RUN) flow/mro_part/placed_netlist.tcl \
		> $(PART)/placed_netlist.log 2>&1 || { tail -20 $(PART)/placed_netlist.log; exit 1; }

$(PART)/equivalence_placed/pass: $(PART)/placed.v $(PART_SYNTH)/synth.sum
	$(call prove_equal_scan,$(PART)/equivalence_placed,mro_part,$<,$(PART_SYNTH)/stages,clk_core,$(PART_RTL),$(PART_THREADS))

equiv-part-placed: $(PART)/equivalence_placed/pass

# sign-off
signoff-part: final-part $(PART_VIEW_FILES)
	signoff run signoff/$(PART_CFG).toml --out $(BUILD)/signoff_part -j $(PART_THREADS)

.PHONY: cts-part grt-part route-part final-part equiv-part-placed signoff-part
