# B1 stepping: resynthesis of the patched copy and the functional patch of the top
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
