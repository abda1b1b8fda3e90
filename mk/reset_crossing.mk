# reset-crossing mend: the other domain's reset reaches the free-return FIFOs, and the state
# that outlives that reset, only through flops of the local clock (design review R44)
# eco/reset_crossing.patch applies to the B2 copy, after eco/b1.patch and eco/b2.patch: the
# clocked reset copies in kratie_mro, the five-stage clk_bm reset of the FIFOs' read side, and
# the bench's free-return windows. The 1G top is built from this copy (grades/grade_1g.mk).
RC := $(BUILD)/rc
RC_SOURCE := $(RC)/src
RC_PATCH := eco/reset_crossing.patch

$(RC)/source.sum: FORCE
	$(call content_sum,$(B1_PATCH) $(B2_PATCH) $(RC_PATCH) design.json scripts/point_design.py $(sort $(shell find $(B2_FOLDERS) -type f)))

$(RC_SOURCE)/design.json: $(RC)/source.sum
	rm -rf $(RC_SOURCE)
	mkdir -p $(RC_SOURCE)
	cp -r $(B2_FOLDERS) design.json $(RC_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(RC_SOURCE) < $(B1_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(RC_SOURCE) < $(B2_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(RC_SOURCE) < $(RC_PATCH)
	python3 scripts/point_design.py $@ $(RC_SOURCE) $(B2_FOLDERS)

rc-source: $(RC_SOURCE)/design.json

.PHONY: rc-source
