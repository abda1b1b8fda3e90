# top: clock tree, routing, final layout and sign-off
# Each stage restarts the flow from the database of the stage before. Its stamp holds the
# sums of its own scripts and settings, and clears what the flow built after it.
TOP_DIR := $(BUILD)/kratie_mro
TOP_BASE := $(TOP_DIR)/results/asap7/kratie_mro/base
TOP_FLOW := flow/kratie_mro
TOP_SIGNOFF := $(BUILD)/signoff_top
TOP_ROUTER_RUN = $(ROUTER_EXE) -no_init -no_splash -threads $(TOP_THREADS) -exit

# The partition's timing views as the tree and the repairs see them.
PART_SLOW_LIB ?= $(PART_VIEWS)/mro_part_slow.lib
PART_FAST_LIB ?= $(PART_VIEWS)/mro_part_fast.lib

# $(call top_stage,name,flow target)
# The router's tree bound and its repair after detailed routing come from the tools.
define top_stage
	$(call FLOW_MAKE,kratie_mro,$(TOP_THREADS)) ROUTER_CTS_OPTIONS='$(ROUTER_CTS_OPTIONS)' \
		POST_DETAIL_ROUTE_TCL=$(ROUTER_ROUTE_HOOK) $(2) > $(TOP_DIR)/$(1).log 2>&1 \
		|| { tail -30 $(TOP_DIR)/$(1).log; exit 1; }
endef

# clock tree
$(TOP_DIR)/cts.sum: FORCE | $(PART_SLOW_LIB) $(PART_FAST_LIB)
	$(call content_sum,$(TOP_FLOW)/config.mk $(TOP_FLOW)/cts_prepare.tcl $(TOP_FLOW)/constant_ports.tcl $(TOP_FLOW)/cts_done.tcl \
		constraints/$(TOP_CFG)_func.sdc $(PART_SLOW_LIB) $(PART_FAST_LIB) $(GRADE_TOP_CONFIG),$(TOP_THREADS) $(ROUTER_CTS_OPTIONS))

$(TOP_BASE)/4_cts.odb: $(TOP_BASE)/3_place.odb $(TOP_DIR)/cts.sum
	rm -f $(TOP_BASE)/4_* $(TOP_BASE)/5_* $(TOP_BASE)/6_* $(TOP_DIR)/final.def
	$(call top_stage,cts,cts)

# routing
$(TOP_DIR)/route.sum: FORCE | $(PART_SLOW_LIB) $(PART_FAST_LIB)
	$(call content_sum,$(TOP_FLOW)/config.mk $(PART_SLOW_LIB) $(PART_FAST_LIB) $(ROUTER_ROUTE_HOOK) $(GRADE_TOP_CONFIG),$(TOP_THREADS))

$(TOP_BASE)/5_route.odb: $(TOP_BASE)/4_cts.odb $(TOP_DIR)/route.sum
	rm -f $(TOP_BASE)/5_* $(TOP_BASE)/6_* $(TOP_DIR)/final.def
	$(call top_stage,route,route)

# final layout, merged GDS, DEF and picture
# The partition's GDS is merged. Its database is summed in its place, because the GDS
# holds the date it was written, which would rerun this stage on a new date alone. A stepping
# built on another folder's partitions names their results folder (grades/grade_c0.mk).
TOP_PART_RESULTS := $(or $(GRADE_PART_RESULTS),$(PART_RESULTS))

$(TOP_DIR)/final.sum: FORCE | $(TOP_PART_RESULTS)/6_final.gds
	$(call content_sum,$(TOP_FLOW)/config.mk $(TOP_FLOW)/layer_rc.tcl $(TOP_FLOW)/write_final.tcl \
		$(TOP_FLOW)/layout_image.tcl $(TOP_PART_RESULTS)/6_final.odb $(GRADE_TOP_CONFIG),$(TOP_THREADS))

$(TOP_BASE)/6_final.odb $(TOP_BASE)/6_final.gds &: $(TOP_BASE)/5_route.odb $(TOP_DIR)/final.sum
	rm -f $(TOP_BASE)/6_* $(TOP_DIR)/final.def
	$(call top_stage,final,finish)

$(TOP_DIR)/final.def: $(TOP_BASE)/6_final.odb
	FINAL_DB=$< FINAL_DEF=$@ $(TOP_ROUTER_RUN) $(TOP_FLOW)/write_final.tcl > $(TOP_DIR)/final_def.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/final_def.log; exit 1; }

$(TOP_DIR)/kratie_mro.png: $(TOP_DIR)/final.def $(TOP_FLOW)/layout_image.tcl
	LAYOUT_LEF='$(LAYOUT_LEF) $(PART_VIEWS)/mro_part.lef' LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TOP_FLOW)/layout_image.tcl \
		> $(TOP_DIR)/image.log 2>&1 || { tail -20 $(TOP_DIR)/image.log; exit 1; }

# The bumps follow the die, so the sign-off power sources of both steppings are written
# from the final DEF. The B0 ECO leaves the grid and the bumps as they are.
POWER_SOURCE_CONFIGS ?= kratie_mro kratie_mro_b0

$(TOP_DIR)/power_sources.txt: $(TOP_DIR)/final.def scripts/power_sources.py
	@rm -f $@
	for config in $(POWER_SOURCE_CONFIGS); do \
		python3 scripts/power_sources.py $< signoff/$$config.toml --source $< >> $@ || { rm -f $@; exit 1; }; \
	done

# sign-off
# A whole run at the top takes up to 36 GB, so it never starts beside another one.
define signoff_alone
	@if pgrep -f "signoff run" > /dev/null; then echo "another sign-off run is going; start this one after it"; exit 1; fi
endef

TOP_SIGNOFF_INPUTS := $(TOP_DIR)/final.def $(TOP_BASE)/6_final.gds $(TOP_DIR)/power_sources.txt

# SIGNOFF_PART_VIEWS names another folder of partition views, as the layout was built on.
TOP_SIGNOFF_RUN = signoff run signoff/$(TOP_CFG).toml --out $(TOP_SIGNOFF) -j $(TOP_THREADS) \
	$(if $(SIGNOFF_PART_VIEWS),-D part_views=$(SIGNOFF_PART_VIEWS))

signoff-timing-top: $(TOP_SIGNOFF_INPUTS)
	$(signoff_alone)
	$(TOP_SIGNOFF_RUN) --only timing,layout

signoff-top: $(TOP_SIGNOFF_INPUTS)
	$(signoff_alone)
	$(TOP_SIGNOFF_RUN)

cts-top: $(TOP_BASE)/4_cts.odb
route-top: $(TOP_BASE)/5_route.odb
final-top: $(TOP_DIR)/final.def $(TOP_DIR)/kratie_mro.png $(TOP_DIR)/power_sources.txt

.PHONY: cts-top route-top final-top signoff-top signoff-timing-top
