# B2 copy: the deferred-count hold (design review R38 to R43) on the B1 copy, and its
# resynthesis, whose netlist the own check reset-crossing holds as a bad input
# eco/b2.patch applies to the B1 copy, after eco/b1.patch: the hold in mro_count_bank, its
# assertion, the bench's runs of the hold and the specification's text. The copy in
# build/b2/src has its own design.json, which names the copied files and the specification.
B2 := $(BUILD)/b2
B2_SOURCE := $(B2)/src
B2_PATCH := eco/b2.patch
B2_FOLDERS := rtl tb model models doc

$(B2)/source.sum: FORCE
	$(call content_sum,$(B1_PATCH) $(B2_PATCH) design.json scripts/point_design.py $(sort $(shell find $(B2_FOLDERS) -type f)))

$(B2_SOURCE)/design.json: $(B2)/source.sum
	rm -rf $(B2_SOURCE)
	mkdir -p $(B2_SOURCE)
	cp -r $(B2_FOLDERS) design.json $(B2_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(B2_SOURCE) < $(B1_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(B2_SOURCE) < $(B2_PATCH)
	python3 scripts/point_design.py $@ $(B2_SOURCE) $(B2_FOLDERS)

b2-source: $(B2_SOURCE)/design.json

# resynthesis of the B2 copy with the top's own settings
B2_SYNTH := $(B2)/synth
B2_RTL = $(call json_files,$(B2_SOURCE)/design.json)

$(B2_SYNTH)/inputs.sum: FORCE | $(B2_SOURCE)/design.json
	@test -n "$(strip $(B2_RTL))" || { echo "$(B2_SOURCE)/design.json lists no sources"; exit 1; }
	$(call content_sum,$(B2_RTL) constraints/kratie_mro_func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_DONT_USE) $(notdir $(SLOW_LIBERTY)) $(TOP_THREADS))

$(B2_SYNTH)/1_2_yosys.v: $(B2_SYNTH)/inputs.sum
	$(call synthesize,kratie_mro,$(B2_RTL),constraints/kratie_mro_func.sdc,mro_part,$(TOP_DONT_USE),$(B2_SYNTH),$(TOP_THREADS))
	cp $(B2_SYNTH)/synth.v $@

$(B2_SYNTH)/synth.sum: FORCE | $(B2_SYNTH)/1_2_yosys.v
	$(call content_sum,$(B2_SYNTH)/1_2_yosys.v)

synth-b2: $(B2_SYNTH)/synth.sum

.PHONY: b2-source synth-b2
