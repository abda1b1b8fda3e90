# B1 stepping: resynthesis of the patched copy and the functional patch of the top
# (make fragment, outside the build; see eco/metal/README.rst)
# The patched copy in $(B1_SRC) is made by the B1 source rule; its design.json lists the
# patched sources. The top's synthesis runs on it with the top's own settings.
B1 := $(BUILD)/b1
B1_SRC := $(B1)/src
B1_SYNTH := $(B1)/synth

# read when a recipe runs, after the patched copy exists
B1_RTL = $(call json_files,$(B1_SRC)/design.json)

$(B1_SYNTH)/inputs.sum: FORCE | $(B1_SRC)/design.json
	@test -n "$(strip $(B1_RTL))" || { echo "$(B1_SRC)/design.json lists no sources"; exit 1; }
	$(call content_sum,$(B1_RTL) constraints/kratie_mro_func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_DONT_USE) $(notdir $(SLOW_LIBERTY)) $(TOP_THREADS))

$(B1_SYNTH)/1_2_yosys.v: $(B1_SYNTH)/inputs.sum
	$(call synthesize,kratie_mro,$(B1_RTL),constraints/kratie_mro_func.sdc,mro_part,$(TOP_DONT_USE),$(B1_SYNTH),$(TOP_THREADS))
	cp $(B1_SYNTH)/synth.v $@

$(B1_SYNTH)/synth.sum: FORCE | $(B1_SYNTH)/1_2_yosys.v
	$(call content_sum,$(B1_SYNTH)/1_2_yosys.v)

synth-b1: $(B1_SYNTH)/synth.sum

.PHONY: synth-b1

# functional patch of the top's B0 netlist
# The spare cells of B0 have no counterpart in the resynthesised netlist, so they are left
# out of the comparison. The changed registers are found by simulating both netlists from the same random free
# inputs (ports, register states, macro outputs); the patch is mapped onto the spare
# functions and proved on the netlist, once patched and once, as a bad input, without it.
B1_FROZEN := $(ECO_TOP_RESULTS)/6_final.v
B1_LIBERTY := $(SLOW_LIBERTY) $(ECO_PART_VIEWS)/mro_part_slow.lib
B1_SPARE_VT := L
B1_PATCH_OPTIONS := --constant scan_en=0 --ignore 'port:scan_out*' --ignore 'reg:spare_*' --ignore 'macro:spare_*' \
	--rounds 32 --width 2048 --seed 1
B1_PATCH_SCRIPTS := eco/netlist.py eco/b1_patch.py eco/b1_apply.py

$(B1)/patch.sum: FORCE | $(B1_SYNTH)/synth.sum $(ECO_TOP_DEF)
	$(call content_sum,$(B1_FROZEN) $(B1_SYNTH)/1_2_yosys.v $(ECO_PART_VIEWS)/mro_part_slow.lib $(B1_PATCH_SCRIPTS),\
		$(B1_PATCH_OPTIONS) $(B1_SPARE_VT) $(notdir $(SLOW_LIBERTY)))

$(B1)/patch.json $(B1)/patched_b0.v &: $(B1)/patch.sum
	rm -f $(B1)/patch.json $(B1)/patched_b0.v
	python3 eco/b1_patch.py --frozen $(B1_FROZEN) --new $(B1_SYNTH)/1_2_yosys.v --liberty $(B1_LIBERTY) \
		$(B1_PATCH_OPTIONS) --out $(B1)/patch.json --record $(B1)/patch.txt > $(B1)/patch.log 2>&1 \
		|| { tail -20 $(B1)/patch.log; exit 1; }
	python3 eco/b1_apply.py patch $(B1_FROZEN) $(B1)/patch.json $(B1)/patched_b0.v --vt $(B1_SPARE_VT)
	@grep -E '^(changed registers|rectification point|patched frozen)' $(B1)/patch.txt

# The scan outputs are taken off both sides: the resynthesised netlist has no top chains.
$(B1)/proof/inputs.done: $(B1)/patched_b0.v
	@mkdir -p $(@D)
	python3 eco/b1_apply.py drop-ports $(B1_SYNTH)/1_2_yosys.v $(@D)/golden.v scan_out
	python3 eco/b1_apply.py drop-ports $(B1)/patched_b0.v $(@D)/patched.v scan_out
	python3 eco/b1_apply.py drop-ports $(B1_FROZEN) $(@D)/unpatched.v scan_out
	touch $@

$(B1)/equivalence/pass: $(B1)/proof/inputs.done
	$(call prove_patch,$(B1)/equivalence,kratie_mro,$(B1)/proof/golden.v,$(B1)/proof/patched.v,\
		clk_core clk_bm,$(B1_LIBERTY),equal)

$(B1)/equivalence_unpatched/pass: $(B1)/proof/inputs.done
	$(call prove_patch,$(B1)/equivalence_unpatched,kratie_mro,$(B1)/proof/golden.v,$(B1)/proof/unpatched.v,\
		clk_core clk_bm,$(B1_LIBERTY),differs)

b1-patch: $(B1)/equivalence/pass $(B1)/equivalence_unpatched/pass

.PHONY: b1-patch
