# B1 stepping: a metal-only functional ECO on the top's routed B0 database
# (make fragment, outside the build; see eco/metal/README.rst)
# The patch names its gates by function and its nets by their B0 names. Each gate goes on a
# free spare, and only the patch's nets are routed, up to M6, in a scratch session that holds
# every other net as special wiring. Their wires are then replayed into the patched database,
# which the stock flow's last steps finish as for B0.
B1 := $(BUILD)/b1
ECO_B1_PATCH := $(B1)/patch.json
ECO_B1 := $(BUILD)/eco_b1/kratie_mro
ECO_B1_RESULTS := $(ECO_B1)/results/asap7/kratie_mro/base
ECO_B1_DEF := $(ECO_B1)/final.def
ECO_B1_SCRIPTS := scripts/b1_patch_list.py eco/b1_patch.tcl eco/b1_route.tcl eco/b1_finish.tcl

# A spare gate drives one hop of up to this length, and a longer net gets a strong buffer.
ECO_B1_HOP_UM := 10

# A patch net whose estimated slew at the slow corner passes this gets a repeater. Routed
# slews came out up to 17 ps above the estimates, against the 80 ps limit.
ECO_B1_SLEW_TARGET_PS := 60

ECO_B1_LEF := $(LAYOUT_LEF) $(ECO_PART_VIEWS)/mro_part.lef

# make signoff builds B1 with the other ECOs
ECO_TARGETS += b1-patch eco-b1 equiv-eco-b1

ECO_B1_ENV = B1_START_DB=$(ECO_TOP_RESULTS)/6_final.odb B1_PATCH_LIST=$(ECO_B1_RESULTS)/patch.txt B1_OUT_DIR=$(ECO_B1_RESULTS) \
	B1_SDC=constraints/kratie_mro_b1_func.sdc B1_HOP_UM=$(ECO_B1_HOP_UM) B1_SLEW_TARGET_PS=$(ECO_B1_SLEW_TARGET_PS) B1_LEF='$(ECO_B1_LEF)' \
	B1_LIBERTY_SLOW='$(SLOW_LIBERTY) $(ECO_PART_VIEWS)/mro_part_slow.lib' \
	B1_LIBERTY_FAST='$(FAST_LIBERTY) $(ECO_PART_VIEWS)/mro_part_fast.lib'

# $(call eco_b1_step,script,log)
define eco_b1_step
	$(ECO_B1_ENV) $(ECO_ROUTER_RUN) $(1) > $(ECO_B1)/$(2).log 2>&1 || { tail -30 $(ECO_B1)/$(2).log; exit 1; }
endef

$(ECO_B1)/eco.sum: FORCE | $(ECO_TOP_DEF) $(ECO_PART_VIEW_FILES) $(ECO_B1_PATCH)
	$(call content_sum,$(ECO_TOP_RESULTS)/6_final.odb $(ECO_B1_PATCH) $(ECO_B1_SCRIPTS) \
		constraints/kratie_mro_b1_func.sdc constraints/kratie_mro_func.sdc $(ECO_PART_VIEW_FILES),\
		$(ECO_THREADS) $(ECO_B1_HOP_UM) $(ECO_B1_SLEW_TARGET_PS))

$(ECO_B1_RESULTS)/6_1_fill.odb: $(ECO_B1)/eco.sum
	rm -rf $(ECO_B1_RESULTS) $(ECO_B1_DEF)
	@mkdir -p $(ECO_B1_RESULTS)
	python3 scripts/b1_patch_list.py $(ECO_B1_PATCH) > $(ECO_B1_RESULTS)/patch.txt
	$(call eco_b1_step,eco/b1_patch.tcl,patch)
	$(call eco_b1_step,eco/b1_route.tcl,route)
	$(call eco_b1_step,eco/b1_finish.tcl,eco)

$(ECO_B1_RESULTS)/6_final.gds: $(ECO_B1_RESULTS)/6_1_fill.odb $(ECO_PART_RESULTS)/6_final.gds
	$(call eco_finish,$(ECO_B1),kratie_mro,flow/kratie_mro/config.mk,\
		PART_VIEWS=$(CURDIR)/$(ECO_PART_VIEWS) PART_GDS=$(CURDIR)/$(ECO_PART_RESULTS)/6_final.gds)

$(ECO_B1_DEF): $(ECO_B1_RESULTS)/6_final.gds flow/kratie_mro/write_final.tcl
	FINAL_DB=$(ECO_B1_RESULTS)/6_final.odb FINAL_DEF=$@ $(ECO_ROUTER_RUN) flow/kratie_mro/write_final.tcl \
		> $(ECO_B1)/final_def.log 2>&1 || { tail -20 $(ECO_B1)/final_def.log; exit 1; }

# base layers and the upper routing layers against B0, and the record
$(ECO_B1)/frozen.txt: $(ECO_B1_DEF) $(ECO_TOP_DEF) scripts/check_b1_frozen.py
	python3 scripts/check_b1_frozen.py $(ECO_TOP_DEF) $(ECO_B1_DEF) --report $@.new > $(ECO_B1)/frozen.log \
		|| { cat $(ECO_B1)/frozen.log; exit 1; }
	mv $@.new $@

$(ECO_B1)/eco_b1.txt: $(ECO_B1)/frozen.txt scripts/b1_record.py
	python3 scripts/b1_record.py $(ECO_B1_RESULTS) $(ECO_B1)/frozen.txt > $@
	@cat $@

$(ECO_B1)/kratie_mro_b1.png: $(ECO_B1_DEF) eco/b1_image.tcl
	LAYOUT_LEF='$(ECO_B1_LEF)' LAYOUT_DEF=$< LAYOUT_IMAGE=$@ B1_OUT_DIR=$(ECO_B1_RESULTS) \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit eco/b1_image.tcl \
		> $(ECO_B1)/image.log 2>&1 || { tail -20 $(ECO_B1)/image.log; exit 1; }

eco-b1: $(ECO_B1_DEF) $(ECO_B1)/eco_b1.txt $(ECO_B1)/kratie_mro_b1.png

.PHONY: eco-b1

# The comparison must fail on a moved cell and on a changed M7 wire.
check-b1-frozen-cases:
	@for c in tests/cases/b1_frozen_*; do \
		result=$$(cd $$c && python3 $(CURDIR)/scripts/check_b1_frozen.py $$(cat args)); status=$$?; \
		if [ -f $$c/expect ]; then \
			[ $$status -ne 0 ] && echo "$$result" | grep -q "$$(cat $$c/expect)" || { echo "case $$c: unexpected result"; exit 1; }; \
		else \
			[ $$status -eq 0 ] || { echo "case $$c: unexpected result"; exit 1; }; \
		fi; \
	done
	@echo "B1 frozen check cases: all as expected"

.PHONY: check-b1-frozen-cases

# tables and picture of the B1 record in runs/, from the last eco-b1 run
b1-record: $(ECO_B1)/eco_b1.txt $(ECO_B1)/kratie_mro_b1.png
	cp $(ECO_B1)/eco_b1.txt runs/eco_b1_top_tables.rst
	cp $(ECO_B1)/kratie_mro_b1.png runs/eco_b1_top.png

.PHONY: b1-record

# equivalence of the routed B1 netlist with the resynthesised netlist, scan outputs taken
# off both as for the patch's own proof
$(ECO_B1)/proof/inputs.done: $(ECO_B1_RESULTS)/6_final.gds $(B1)/proof/inputs.done
	@mkdir -p $(@D)
	python3 eco/b1_apply.py drop-ports $(ECO_B1_RESULTS)/6_final.v $(@D)/routed.v scan_out
	touch $@

$(ECO_B1)/equivalence/pass: $(ECO_B1)/proof/inputs.done
	$(call prove_patch,$(ECO_B1)/equivalence,kratie_mro,$(B1)/proof/golden.v,$(ECO_B1)/proof/routed.v,\
		clk_core clk_bm,$(B1_LIBERTY),equal)

equiv-eco-b1: $(ECO_B1)/equivalence/pass

.PHONY: equiv-eco-b1
