# B2 stepping: the deferred-count hold as a metal-only ECO of the top's routed B1 database
# (make fragment, outside the build; see eco/metal/README.rst)
# functional patch of the top's routed B1 netlist
# The B1 mapping cannot express the hold (design review R43), so the patch is mapped by the
# bank's structure: the loads of each bank's sweep register that lead to the changed
# registers move to the sweep term combined with the hold, whose literals are the B1 nets
# of the count's upper bits and of the free queue's fill. The patch is proved on the
# netlist, once patched and once, as a bad input, without it.
B2_FROZEN := $(ECO_B1_RESULTS)/6_final.v
B2_PATCH_OPTIONS := --constant scan_en=0 --ignore 'port:scan_out*' --ignore 'reg:spare_*' --ignore 'macro:spare_*' \
	--rounds 32 --width 2048 --seed 1 --vt $(B1_SPARE_VT)
B2_PATCH_SCRIPTS := eco/netlist.py eco/b1_patch.py eco/b1_apply.py eco/b2_patch.py

$(B2)/patch.sum: FORCE | $(B2_SYNTH)/synth.sum $(ECO_B1_DEF)
	$(call content_sum,$(B2_FROZEN) $(B2_SYNTH)/1_2_yosys.v $(ECO_PART_VIEWS)/mro_part_slow.lib $(B2_PATCH_SCRIPTS),\
		$(B2_PATCH_OPTIONS) $(notdir $(SLOW_LIBERTY)))

$(B2)/patch.json $(B2)/patched_b1.v &: $(B2)/patch.sum
	rm -f $(B2)/patch.json $(B2)/patched_b1.v
	python3 eco/b2_patch.py --frozen $(B2_FROZEN) --new $(B2_SYNTH)/1_2_yosys.v --liberty $(B1_LIBERTY) \
		$(B2_PATCH_OPTIONS) --out $(B2)/patch.json --record $(B2)/patch.txt > $(B2)/patch.log 2>&1 \
		|| { tail -20 $(B2)/patch.log; exit 1; }
	python3 eco/b1_apply.py patch $(B2_FROZEN) $(B2)/patch.json $(B2)/patched_b1.v --vt $(B1_SPARE_VT)
	@grep -E '^(points seen|patched frozen)' $(B2)/patch.txt

$(B2)/proof/inputs.done: $(B2)/patched_b1.v
	@mkdir -p $(@D)
	python3 eco/b1_apply.py drop-ports $(B2_SYNTH)/1_2_yosys.v $(@D)/golden.v scan_out
	python3 eco/b1_apply.py drop-ports $(B2)/patched_b1.v $(@D)/patched.v scan_out
	python3 eco/b1_apply.py drop-ports $(B2_FROZEN) $(@D)/unpatched.v scan_out
	touch $@

$(B2)/equivalence/pass: $(B2)/proof/inputs.done
	$(call prove_patch,$(B2)/equivalence,kratie_mro,$(B2)/proof/golden.v,$(B2)/proof/patched.v,\
		clk_core clk_bm,$(B1_LIBERTY),equal)

$(B2)/equivalence_unpatched/pass: $(B2)/proof/inputs.done
	$(call prove_patch,$(B2)/equivalence_unpatched,kratie_mro,$(B2)/proof/golden.v,$(B2)/proof/unpatched.v,\
		clk_core clk_bm,$(B1_LIBERTY),differs)

b2-patch: $(B2)/equivalence/pass $(B2)/equivalence_unpatched/pass

.PHONY: b2-patch

# metal-only ECO on the top's routed B1 database
# As for B1: each gate goes on a free spare by its distance to the nets it joins, only the
# patch's nets are routed, up to M6, with every other net held as special wiring, and the
# stock flow's last steps finish the database. The scripts share the B1 settings' names.
ECO_B2 := $(BUILD)/eco_b2/kratie_mro
ECO_B2_RESULTS := $(ECO_B2)/results/asap7/kratie_mro/base
ECO_B2_DEF := $(ECO_B2)/final.def
ECO_B2_SCRIPTS := scripts/b1_patch_list.py scripts/b2_patch_list.py eco/b2_patch.tcl eco/b1_route.tcl eco/b2_finish.tcl

ECO_TARGETS += b2-patch eco-b2 equiv-eco-b2

# The corrected issue nets lie on the banks' longest paths, where a strong buffer costs more
# than the wire it drives, so only nets over 20 um get one; the slew target still adds a
# repeater where the estimate asks for it.
ECO_B2_HOP_UM := 20

ECO_B2_ENV = B1_START_DB=$(ECO_B1_RESULTS)/6_final.odb B1_PATCH_LIST=$(ECO_B2_RESULTS)/patch.txt B1_OUT_DIR=$(ECO_B2_RESULTS) \
	B1_SDC=constraints/kratie_mro_b2_func.sdc B1_HOP_UM=$(ECO_B2_HOP_UM) B1_SLEW_TARGET_PS=$(ECO_B1_SLEW_TARGET_PS) B1_LEF='$(ECO_B1_LEF)' \
	B1_LIBERTY_SLOW='$(SLOW_LIBERTY) $(ECO_PART_VIEWS)/mro_part_slow.lib' \
	B1_LIBERTY_FAST='$(FAST_LIBERTY) $(ECO_PART_VIEWS)/mro_part_fast.lib'

# $(call eco_b2_step,script,log)
define eco_b2_step
	$(ECO_B2_ENV) $(ECO_ROUTER_RUN) $(1) > $(ECO_B2)/$(2).log 2>&1 || { tail -30 $(ECO_B2)/$(2).log; exit 1; }
endef

$(ECO_B2)/eco.sum: FORCE | $(ECO_B1_DEF) $(ECO_PART_VIEW_FILES) $(B2)/patch.json
	$(call content_sum,$(ECO_B1_RESULTS)/6_final.odb $(B2)/patch.json $(ECO_B2_SCRIPTS) \
		constraints/kratie_mro_b2_func.sdc constraints/kratie_mro_func.sdc $(ECO_PART_VIEW_FILES),\
		$(ECO_THREADS) $(ECO_B2_HOP_UM) $(ECO_B1_SLEW_TARGET_PS))

$(ECO_B2_RESULTS)/6_1_fill.odb: $(ECO_B2)/eco.sum
	rm -rf $(ECO_B2_RESULTS) $(ECO_B2_DEF)
	@mkdir -p $(ECO_B2_RESULTS)
	python3 scripts/b2_patch_list.py $(B2)/patch.json > $(ECO_B2_RESULTS)/patch.txt
	$(call eco_b2_step,eco/b2_patch.tcl,patch)
	$(call eco_b2_step,eco/b1_route.tcl,route)
	$(call eco_b2_step,eco/b2_finish.tcl,eco)

$(ECO_B2_RESULTS)/6_final.gds: $(ECO_B2_RESULTS)/6_1_fill.odb $(ECO_PART_RESULTS)/6_final.gds
	$(call eco_finish,$(ECO_B2),kratie_mro,flow/kratie_mro/config.mk,\
		PART_VIEWS=$(CURDIR)/$(ECO_PART_VIEWS) PART_GDS=$(CURDIR)/$(ECO_PART_RESULTS)/6_final.gds)

$(ECO_B2_DEF): $(ECO_B2_RESULTS)/6_final.gds flow/kratie_mro/write_final.tcl
	FINAL_DB=$(ECO_B2_RESULTS)/6_final.odb FINAL_DEF=$@ $(ECO_ROUTER_RUN) flow/kratie_mro/write_final.tcl \
		> $(ECO_B2)/final_def.log 2>&1 || { tail -20 $(ECO_B2)/final_def.log; exit 1; }

# base layers and the upper routing layers against B1, and the record
$(ECO_B2)/frozen.txt: $(ECO_B2_DEF) $(ECO_B1_DEF) scripts/check_b1_frozen.py
	python3 scripts/check_b1_frozen.py $(ECO_B1_DEF) $(ECO_B2_DEF) --report $@.new > $(ECO_B2)/frozen.log \
		|| { cat $(ECO_B2)/frozen.log; exit 1; }
	mv $@.new $@

$(ECO_B2)/eco_b2.txt: $(ECO_B2)/frozen.txt scripts/b1_record.py
	python3 scripts/b1_record.py $(ECO_B2_RESULTS) $(ECO_B2)/frozen.txt --before B1 --after B2 > $@
	@cat $@

$(ECO_B2)/kratie_mro_b2.png: $(ECO_B2_DEF) eco/b1_image.tcl
	LAYOUT_LEF='$(ECO_B1_LEF)' LAYOUT_DEF=$< LAYOUT_IMAGE=$@ B1_OUT_DIR=$(ECO_B2_RESULTS) \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit eco/b1_image.tcl \
		> $(ECO_B2)/image.log 2>&1 || { tail -20 $(ECO_B2)/image.log; exit 1; }

eco-b2: $(ECO_B2_DEF) $(ECO_B2)/eco_b2.txt $(ECO_B2)/kratie_mro_b2.png

# tables and picture of the B2 record in runs/, from the last eco-b2 run
b2-record: $(ECO_B2)/eco_b2.txt $(ECO_B2)/kratie_mro_b2.png
	cp $(ECO_B2)/eco_b2.txt runs/eco_b2_top_tables.rst
	cp $(ECO_B2)/kratie_mro_b2.png runs/eco_b2_top.png

# equivalence of the routed B2 netlist with the resynthesised netlist
$(ECO_B2)/proof/inputs.done: $(ECO_B2_RESULTS)/6_final.gds $(B2)/proof/inputs.done
	@mkdir -p $(@D)
	python3 eco/b1_apply.py drop-ports $(ECO_B2_RESULTS)/6_final.v $(@D)/routed.v scan_out
	touch $@

$(ECO_B2)/equivalence/pass: $(ECO_B2)/proof/inputs.done
	$(call prove_patch,$(ECO_B2)/equivalence,kratie_mro,$(B2)/proof/golden.v,$(ECO_B2)/proof/routed.v,\
		clk_core clk_bm,$(B1_LIBERTY),equal)

equiv-eco-b2: $(ECO_B2)/equivalence/pass

.PHONY: eco-b2 b2-record equiv-eco-b2
